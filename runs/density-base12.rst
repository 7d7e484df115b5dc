==========================================
Metal density of the release 1.2 base
==========================================

This run is ``make density THREADS=4`` on the base layout of commit 5d6649e (the layout that the
release run signs off, rebuilt in the working tree), in 10 minutes, 7 of them in the kit's deck.
The deck runs the kit's density rules over the die box, because the GDS carries the L only as an
outline rectangle over the whole box; our own count from the GDS agrees with the deck's within
0.01 points, and also gives each layer over the L alone. 14 of the 37 rules fail, all of them
minimum densities; every maximum and every slit rule passes.

::

    rule         layer      bound                             deck   own box     own L markers  result
    AFil.g       Activ      min 35.00 % of the die         26.39 %   26.39 %   32.19 %       1  FAIL
    AFil.g2      Activ      min 25.00 % per 800 um          5.15 %    5.15 %   30.05 %       5  FAIL
    GFil.g       GatPoly    min 15.00 % of the die         16.91 %   16.91 %   20.63 %       0  PASS
    M1.j         Metal1     min 35.00 % of the die         21.34 %   21.33 %   26.02 %       1  FAIL
    M2.j         Metal2     min 35.00 % of the die         11.25 %   11.25 %   13.72 %       1  FAIL
    M3.j         Metal3     min 35.00 % of the die         13.30 %   13.30 %   16.22 %       1  FAIL
    M4.j         Metal4     min 35.00 % of the die         12.37 %   12.37 %   15.09 %       1  FAIL
    M5.j         Metal5     min 35.00 % of the die         10.41 %   10.41 %   12.70 %       1  FAIL
    M1Fil.h      Metal1     min 25.00 % per 800 um          3.70 %    3.70 %   23.33 %       9  FAIL
    M2Fil.h      Metal2     min 25.00 % per 800 um          0.92 %    0.92 %    5.78 %      16  FAIL
    M3Fil.h      Metal3     min 25.00 % per 800 um          0.87 %    0.87 %    5.49 %      16  FAIL
    M4Fil.h      Metal4     min 25.00 % per 800 um          1.14 %    1.14 %    6.12 %      16  FAIL
    M5Fil.h      Metal5     min 25.00 % per 800 um          0.81 %    0.81 %    5.09 %      16  FAIL
    TM1.c        TopMetal1  min 25.00 % of the die          9.29 %    9.29 %   11.34 %       1  FAIL
    TM2.c        TopMetal2  min 25.00 % of the die          0.00 %    0.00 %    0.00 %       1  FAIL
    density: FAIL (14 of 37 rules fail or did not run)

Two causes show in the windows. The block draws no metal fill, and the logic area between the
routes is mostly filler cells: Metal2 to Metal5 are at 5 to 6% in their worst window even over
the L alone, while the SRAMs reach 39 to 46%. And the deck counts the notch as area: every
Activ window that fails overlaps the notch (up to 84% of it) and passes over the L. TopMetal1
holds only the block's supply stripes, and TopMetal2 belongs to the chip.

Metal fill on Metal1 to TopMetal1 would be shapes in the GDS alone, which the sign-off allows;
the kit's fill script fills only inside a seal ring, which a block has not. The windows that
are mostly notch can only pass in the chip, with the DFE beside the block. The sign-off
configurations therefore leave ``decks.density`` unset, and the chip must fill the block's area
and check density over the die.
