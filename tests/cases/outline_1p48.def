# Outline check case, written by hand: a 1.48:1 die (the base layout before the 3:2 correction was 1.481:1),
# long side east-west, whose rows hold the 20 register files at 53% utilization, so only the aspect is wrong.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130669 88290 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2339 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 2160 85860 N DO 2339 BY 1 STEP 54 0 ;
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
    - macro_10 fakeregfile_128x64 + FIXED ( 2160 52530 ) N ;
    - macro_11 fakeregfile_128x64 + FIXED ( 11160 52530 ) N ;
    - macro_12 fakeregfile_128x64 + FIXED ( 20160 52530 ) N ;
    - macro_13 fakeregfile_128x64 + FIXED ( 29160 52530 ) N ;
    - macro_14 fakeregfile_128x64 + FIXED ( 38160 52530 ) N ;
    - macro_15 fakeregfile_128x64 + FIXED ( 47160 52530 ) N ;
    - macro_16 fakeregfile_128x64 + FIXED ( 56160 52530 ) N ;
    - macro_17 fakeregfile_128x64 + FIXED ( 65160 52530 ) N ;
    - macro_18 fakeregfile_128x64 + FIXED ( 74160 52530 ) N ;
    - macro_19 fakeregfile_128x64 + FIXED ( 83160 52530 ) N ;
END COMPONENTS
END DESIGN
