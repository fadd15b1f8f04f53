# Outline check case, written by hand from the 1.48:1 case: a 3:2 die (149.85 x 99.90 um), long side
# east-west, smaller than release 1.0's 166.05 x 110.70 um, which a grade that keeps release 1.0's die must refuse.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 149850 99900 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2695 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 2160 97470 N DO 2695 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - macro_0 fakeregfile_128x64 + FIXED ( 2160 2160 ) N ;
    - macro_1 fakeregfile_128x64 + FIXED ( 11160 2160 ) N ;
    - macro_2 fakeregfile_128x64 + FIXED ( 20160 2160 ) N ;
    - macro_3 fakeregfile_128x64 + FIXED ( 29160 2160 ) N ;
    - macro_4 fakeregfile_128x64 + FIXED ( 38160 2160 ) N ;
    - macro_5 fakeregfile_128x64 + FIXED ( 47160 2160 ) N ;
    - macro_6 fakeregfile_128x64 + FIXED ( 56160 2160 ) N ;
    - macro_7 fakeregfile_128x64 + FIXED ( 65160 2160 ) N ;
    - macro_8 fakeregfile_128x64 + FIXED ( 74160 2160 ) N ;
    - macro_9 fakeregfile_128x64 + FIXED ( 83160 2160 ) N ;
    - macro_10 fakeregfile_128x64 + FIXED ( 2160 64140 ) N ;
    - macro_11 fakeregfile_128x64 + FIXED ( 11160 64140 ) N ;
    - macro_12 fakeregfile_128x64 + FIXED ( 20160 64140 ) N ;
    - macro_13 fakeregfile_128x64 + FIXED ( 29160 64140 ) N ;
    - macro_14 fakeregfile_128x64 + FIXED ( 38160 64140 ) N ;
    - macro_15 fakeregfile_128x64 + FIXED ( 47160 64140 ) N ;
    - macro_16 fakeregfile_128x64 + FIXED ( 56160 64140 ) N ;
    - macro_17 fakeregfile_128x64 + FIXED ( 65160 64140 ) N ;
    - macro_18 fakeregfile_128x64 + FIXED ( 74160 64140 ) N ;
    - macro_19 fakeregfile_128x64 + FIXED ( 83160 64140 ) N ;
END COMPONENTS
END DESIGN
