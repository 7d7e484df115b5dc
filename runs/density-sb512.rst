=====================================================
Metal density of the 512-word derivative (release 1.6)
=====================================================

This run is ``make density DERIVATIVE=sb512 THREADS=2`` on the derivative's routed GDS of commit
8ef76bc (DEF sha256 f1939c7da07c9fa9...), the layout that release 1.6 signs off, in 7 minutes, 5
of them in the kit's deck. It is not a sign-off item: the sign-off's DRC leaves the density rules
out. The level is a rectangle, so the table's L is the die box (its notch is the die's corner,
which has no area). 11 of the 37 rules fail, all of them minimum densities, and every maximum and
slit rule passes. These are the failures::

    M1.j         Metal1     min 35.00 % of the die         30.93 %   30.92 %   30.92 %       1  FAIL
    M2.j         Metal2     min 35.00 % of the die         15.93 %   15.93 %   15.93 %       1  FAIL
    M3.j         Metal3     min 35.00 % of the die         19.35 %   19.35 %   19.35 %       1  FAIL
    M4.j         Metal4     min 35.00 % of the die         17.08 %   17.08 %   17.08 %       1  FAIL
    M5.j         Metal5     min 35.00 % of the die         14.34 %   14.34 %   14.34 %       1  FAIL
    M2Fil.h      Metal2     min 25.00 % per 800 um          9.84 %    9.84 %    9.84 %       6  FAIL
    M3Fil.h      Metal3     min 25.00 % per 800 um         12.98 %   12.98 %   12.98 %       6  FAIL
    M4Fil.h      Metal4     min 25.00 % per 800 um          8.52 %    8.52 %    8.52 %       6  FAIL
    M5Fil.h      Metal5     min 25.00 % per 800 um         12.43 %   12.43 %   12.43 %       6  FAIL
    TM1.c        TopMetal1  min 25.00 % of the die         10.26 %   10.26 %   10.26 %       1  FAIL
    TM2.c        TopMetal2  min 25.00 % of the die          0.00 %    0.00 %    0.00 %       1  FAIL
    density: FAIL (11 of 37 rules fail or did not run)

Unlike the base (run density-base12), Activ passes over the die (35.43% against 35%) and in every
window, because the rectangle has no notch to count as empty. The metals fail for the base's
reason: the block draws no fill, so Metal2 to Metal5 stand at 8.5 to 13.0% in their worst windows and
14.3 to 19.4% over the die. TopMetal1 holds only the supply stripes, and TopMetal2 belongs to the
chip. Fill shapes on Metal1 to TopMetal1 are left to the chip, as for the other levels.

The release 1.5 layout of this level was not run. The same rules on commit e87950e's layout,
before the last two changes to the tree, failed the same 11 rules with figures within 0.2 points.
