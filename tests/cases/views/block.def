VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ordesa_mce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30000 ) ;
ROW row_0 CoreSite 1920 1890 N DO 200 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 1920 5670 FS DO 200 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 1920 9450 N DO 200 BY 1 STEP 480 0 ;
ROW row_3 CoreSite 1920 13230 FS DO 200 BY 1 STEP 480 0 ;
ROW row_4 CoreSite 1920 17010 N DO 200 BY 1 STEP 480 0 ;
ROW row_5 CoreSite 1920 20790 FS DO 200 BY 1 STEP 480 0 ;
ROW row_6 CoreSite 1920 24570 N DO 200 BY 1 STEP 480 0 ;
PINS 19 ;
    - pose_in_valid + NET pose_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 10000 29500 ) N ;
    - pose_in_ready + NET pose_in_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 18160 29500 ) N ;
    - pose_in_data[0] + NET pose_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 26320 29500 ) N ;
    - pose_in_data[1] + NET pose_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 34480 29500 ) N ;
    - pose_out_valid + NET pose_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 60000 500 ) N ;
    - pose_out_data[0] + NET pose_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 68160 500 ) N ;
    - pose_out_data[1] + NET pose_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -500 ) ( 100 500 )
        + PLACED ( 76320 500 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 12600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 13440 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 14280 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 15120 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 15960 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 16800 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 17640 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 18480 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 19320 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 500 20160 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -14000 ) ( 1100 14000 )
        + FIXED ( 21100 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -14000 ) ( 1100 14000 )
        + FIXED ( 41100 15000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 21100 1000 ) ( * 29000 )
        NEW Metal1 440 + SHAPE FOLLOWPIN ( 1920 1890 ) ( 97920 1890 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 41100 1000 ) ( * 29000 )
        NEW Metal1 440 + SHAPE FOLLOWPIN ( 1920 5670 ) ( 97920 5670 ) ;
END SPECIALNETS
NETS 17 ;
    - pose_in_valid ( PIN pose_in_valid ) ;
    - pose_in_ready ( PIN pose_in_ready ) ;
    - pose_in_data[0] ( PIN pose_in_data[0] ) ;
    - pose_in_data[1] ( PIN pose_in_data[1] ) ;
    - pose_out_valid ( PIN pose_out_valid ) ;
    - pose_out_data[0] ( PIN pose_out_data[0] ) ;
    - pose_out_data[1] ( PIN pose_out_data[1] ) ;
    - ring_in_valid ( PIN ring_in_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - ring_clk ( PIN ring_clk ) ;
    - clk ( PIN clk ) ;
    - scan_en ( PIN scan_en ) ;
    - test_mode ( PIN test_mode ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - ring_out_valid ( PIN ring_out_valid ) ;
END NETS
END DESIGN
