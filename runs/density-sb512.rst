=====================================================
Metal density of the 512-word derivative (release 1.6)
=====================================================

This run is ``make density DERIVATIVE=sb512 THREADS=2`` on the derivative's routed GDS of commit
e87950e (DEF sha256 ac7ab4e6472ef334...), the layout that release 1.6 signs off, in 7 minutes, 5
of them in the kit's deck. It is not a sign-off item: the sign-off's DRC leaves the density rules
out. The level is a rectangle, so the table's L is the die box (its notch is the die's corner,
which has no area). 11 of the 37 rules fail, all of them minimum densities, and every maximum and
slit rule passes. These are the failures::

    M1.j         Metal1     min 35.00 % of the die         30.95 %   30.93 %   30.93 %       1  FAIL
    M2.j         Metal2     min 35.00 % of the die         15.92 %   15.92 %   15.92 %       1  FAIL
    M3.j         Metal3     min 35.00 % of the die         19.37 %   19.37 %   19.37 %       1  FAIL
    M4.j         Metal4     min 35.00 % of the die         17.21 %   17.21 %   17.21 %       1  FAIL
    M5.j         Metal5     min 35.00 % of the die         14.49 %   14.49 %   14.49 %       1  FAIL
    M2Fil.h      Metal2     min 25.00 % per 800 um          9.82 %    9.82 %    9.82 %       6  FAIL
    M3Fil.h      Metal3     min 25.00 % per 800 um         13.07 %   13.07 %   13.07 %       6  FAIL
    M4Fil.h      Metal4     min 25.00 % per 800 um          8.72 %    8.72 %    8.72 %       6  FAIL
    M5Fil.h      Metal5     min 25.00 % per 800 um         12.60 %   12.60 %   12.60 %       6  FAIL
    TM1.c        TopMetal1  min 25.00 % of the die         10.34 %   10.34 %   10.34 %       1  FAIL
    TM2.c        TopMetal2  min 25.00 % of the die          0.00 %    0.00 %    0.00 %       1  FAIL
    density: FAIL (11 of 37 rules fail or did not run)

Unlike the base (run density-base12), Activ passes over the die (35.45% against 35%) and in every
window, because the rectangle has no notch to count as empty. The metals fail for the base's
reason: the block draws no fill, so Metal2 to Metal5 stand at 8.7 to 13.1% in their worst windows and
14.5 to 19.4% over the die. TopMetal1 holds only the supply stripes, and TopMetal2 belongs to the
chip. Fill shapes on Metal1 to TopMetal1 are left to the chip, as for the other levels.

The release 1.5 layout of this level was not run.
