# Tile layout with its starting utilization, a pin and its flavours out of bounds, beside fillers that do not count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN npu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 154224 110160 ) ;
COMPONENTS 9 ;
    - lanes.first INVx1_ASAP7_75t_SL + PLACED ( 20000 40000 ) N ;
    - lanes.second BUFx2_ASAP7_75t_SL + PLACED ( 21000 40000 ) N ;
    - lanes.third INVx1_ASAP7_75t_L + PLACED ( 22000 40000 ) N ;
    - filler_0 FILLER_ASAP7_75t_L + PLACED ( 30000 40000 ) N ;
    - filler_1 FILLER_ASAP7_75t_L + PLACED ( 31000 40000 ) N ;
    - filler_2 FILLER_ASAP7_75t_L + PLACED ( 32000 40000 ) N ;
    - filler_3 FILLER_ASAP7_75t_L + PLACED ( 33000 40000 ) N ;
    - filler_4 FILLER_ASAP7_75t_L + PLACED ( 34000 40000 ) N ;
    - filler_5 FILLER_ASAP7_75t_L + PLACED ( 35000 40000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 77100 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 77500 0 ) N ;
    - link_valid + NET link_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 60000 0 ) N ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 90000 0 ) N ;
    - result_last + NET result_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 140000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -50000 ) ( 16 50000 )
        + FIXED ( 10000 55000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -16 -50000 ) ( 16 50000 )
        + FIXED ( 20000 55000 ) N ;
END PINS
END DESIGN
