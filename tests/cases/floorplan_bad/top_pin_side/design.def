VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hzc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 632178 438750 ) ;
ROW ROW_0 asap7sc7p5t 1080 203310 N DO 11667 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 203580 FS DO 11667 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 203850 N DO 11667 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 204120 FS DO 11667 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 179496 239490 N DO 152 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - u_part0 hzc_part + FIXED ( 46224 239382 ) N ;
    - u_part4 hzc_part + FIXED ( 46224 1080 ) FS ;
    - u_part1 hzc_part + FIXED ( 188784 239382 ) N ;
    - u_part5 hzc_part + FIXED ( 188784 1080 ) FS ;
    - u_part2 hzc_part + FIXED ( 331344 239382 ) N ;
    - u_part6 hzc_part + FIXED ( 331344 1080 ) FS ;
    - u_part3 hzc_part + FIXED ( 473904 239382 ) N ;
    - u_part7 hzc_part + FIXED ( 473904 1080 ) FS ;
    - scan_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10800 203310 ) N ;
    - scan_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 12420 203310 ) N ;
    - scan_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 14040 203310 ) N ;
    - scan_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 15660 203310 ) N ;
    - scan_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 17280 203310 ) N ;
    - scan_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 18900 203310 ) N ;
    - scan_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 20520 203310 ) N ;
    - scan_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 22140 203310 ) N ;
    - scan_flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 23760 203310 ) N ;
    - scan_flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 25380 203310 ) N ;
    - scan_flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 46872 203310 ) N ;
    - scan_flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 48492 203310 ) N ;
    - scan_flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 50112 203310 ) N ;
    - scan_flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 51732 203310 ) N ;
    - scan_flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 53352 203310 ) N ;
    - scan_flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 54972 203310 ) N ;
    - scan_flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 56592 203310 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 203310 ) N ;
    - repeater_0 BUFx2_ASAP7_75t_R + PLACED ( 181872 239490 ) N ;
    - gate_0 NAND2xp5_ASAP7_75t_R + PLACED ( 319872 203580 ) FS ;
END COMPONENTS
PINS 43 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 180012 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 181452 ) N ;
    - prim_valid + NET prim_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 182892 ) N ;
    - prim_ready + NET prim_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 184332 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 185772 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 187212 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 188652 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 190092 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 191532 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 192972 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 194412 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 195852 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 197292 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 198732 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 200172 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 201612 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 203052 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 204492 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 205932 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 207372 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 208812 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 210252 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 211692 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 213132 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 214572 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 216012 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 217452 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 218892 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 220332 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 221772 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 223212 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 224652 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 226092 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 227532 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 228972 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 230412 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 231852 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 233292 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 144 12 )
        + FIXED ( 0 300012 ) N ;
    - upd0_valid + NET upd0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 144 )
        + FIXED ( 183564 0 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 0 )
        + FIXED ( 326124 438750 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -217000 ) ( 800 217000 )
        + FIXED ( 6000 219375 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -217000 ) ( 800 217000 )
        + FIXED ( 16000 219375 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT + SOFT RECT ( 178416 1080 ) ( 188784 199368 ) ;
    - PLACEMENT + SOFT RECT ( 320976 1080 ) ( 331344 199368 ) ;
    - PLACEMENT + SOFT RECT ( 463536 1080 ) ( 473904 199368 ) ;
    - PLACEMENT + SOFT RECT ( 178416 239382 ) ( 188784 437670 ) ;
    - PLACEMENT + SOFT RECT ( 320976 239382 ) ( 331344 437670 ) ;
    - PLACEMENT + SOFT RECT ( 463536 239382 ) ( 473904 437670 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE STRIPE ( 1080 203310 ) ( 631098 203310 )
      NEW M7 288 + SHAPE STRIPE ( 3000 1080 ) ( 3000 437670 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 5000 ) ( 631098 5000 )
      NEW M9 1600 + SHAPE STRIPE ( 6000 1080 ) ( 6000 437670 )
      ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE STRIPE ( 1080 203580 ) ( 631098 203580 )
      NEW M7 288 + SHAPE STRIPE ( 8400 1080 ) ( 8400 437670 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 15000 ) ( 631098 15000 )
      NEW M9 1600 + SHAPE STRIPE ( 16000 1080 ) ( 16000 437670 )
      ;
END SPECIALNETS
NETS 51 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop_0 SI ) + USE SIGNAL ;
    - segment_0 ( scan_flop_0 QN ) ( u_part0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_part0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_flop_1 SI ) + USE SIGNAL ;
    - segment_1 ( scan_flop_1 QN ) ( u_part0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_part0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_flop_2 SI ) + USE SIGNAL ;
    - segment_2 ( scan_flop_2 QN ) ( u_part1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( u_part1 scan_out[0] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_flop_3 SI ) + USE SIGNAL ;
    - segment_3 ( scan_flop_3 QN ) ( u_part1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[3] ( u_part1 scan_out[1] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( scan_flop_4 SI ) + USE SIGNAL ;
    - segment_4 ( scan_flop_4 QN ) ( u_part2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( u_part2 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( scan_flop_5 SI ) + USE SIGNAL ;
    - segment_5 ( scan_flop_5 QN ) ( u_part2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( u_part2 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( scan_flop_6 SI ) + USE SIGNAL ;
    - segment_6 ( scan_flop_6 QN ) ( u_part3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[6] ( u_part3 scan_out[0] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( scan_flop_7 SI ) + USE SIGNAL ;
    - segment_7 ( scan_flop_7 QN ) ( u_part3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[7] ( u_part3 scan_out[1] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( scan_flop_8 SI ) + USE SIGNAL ;
    - segment_8 ( scan_flop_8 QN ) ( u_part4 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( u_part4 scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( scan_flop_9 SI ) + USE SIGNAL ;
    - segment_9 ( scan_flop_9 QN ) ( u_part4 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( u_part4 scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( scan_flop_10 SI ) + USE SIGNAL ;
    - segment_10 ( scan_flop_10 QN ) ( u_part5 scan_in[0] ) + USE SIGNAL ;
    - scan_out[10] ( u_part5 scan_out[0] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( scan_flop_11 SI ) + USE SIGNAL ;
    - segment_11 ( scan_flop_11 QN ) ( u_part5 scan_in[1] ) + USE SIGNAL ;
    - scan_out[11] ( u_part5 scan_out[1] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( scan_flop_12 SI ) + USE SIGNAL ;
    - segment_12 ( scan_flop_12 QN ) ( u_part6 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( u_part6 scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( scan_flop_13 SI ) + USE SIGNAL ;
    - segment_13 ( scan_flop_13 QN ) ( u_part6 scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( u_part6 scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( scan_flop_14 SI ) + USE SIGNAL ;
    - segment_14 ( scan_flop_14 QN ) ( u_part7 scan_in[0] ) + USE SIGNAL ;
    - scan_out[14] ( u_part7 scan_out[0] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( scan_flop_15 SI ) + USE SIGNAL ;
    - segment_15 ( scan_flop_15 QN ) ( u_part7 scan_in[1] ) + USE SIGNAL ;
    - scan_out[15] ( u_part7 scan_out[1] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( scan_flop_16 SI ) + USE SIGNAL ;
    - scan_out[16] ( scan_flop_16 QN ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - res_valid ( repeater_0 Y ) ( PIN res_valid ) + USE SIGNAL ;
END NETS
END DESIGN
