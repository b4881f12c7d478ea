# Spare groups after a metal-only fix, good case
# The fix feeds u5 through spare_00_inv_0, gates the output buffer with spare_01_oai22_0 (A2 and B2
# stay tied low) and ties u3 SI to spare_00_tielo and u3 SE to spare_01_tiehi.
# Every line that begins "reported:" must come back in the check's report.
# reported: used 00: spare_00_inv_0 (feeds u5 from n1), spare_00_tielo (holds u3 SI low)
# reported: used 01: spare_01_oai22_0 (gates the output buffer), spare_01_tiehi
# reported: left 01: nand2 2, nor2 2, inv 2, aoi22 1, oai22 0, xor2 1, buf 1, flop 1, tielo 1, tiehi 0
# reported: spares: 4 used, 22 left
# The reach is measured to the spares left, so oai22 and tiehi reach from group 00 alone.
# reported: reach oai22: 14.8 um over cells outside the keep-outs to 1 spare left, farthest u4 at (19.575, 4.185)
# reported: reach tiehi: 17.4 um over cells outside the keep-outs to 1 spare left, farthest u4 at (19.575, 4.185)

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 8640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1350 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 4050 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 4590 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 7020 N DO 360 BY 1 STEP 54 0 ;

COMPONENTS 35 ;
    # Design cells, u5 inside the keep-out
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 4050 ) N ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 2160 4050 ) N ;
    - u2 NAND2x1_ASAP7_75t_L + PLACED ( 5400 4050 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 7560 4050 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_L + PLACED ( 8100 4050 ) N ;
    - u5 INVx1_ASAP7_75t_L + PLACED ( 10800 4050 ) N ;
    - u6 TIELOx1_ASAP7_75t_L + PLACED ( 13500 4050 ) N ;
    - u3 SDFHx1_ASAP7_75t_L + PLACED ( 16200 4050 ) N ;
    - u4 BUFx2_ASAP7_75t_L + PLACED ( 19440 4050 ) N ;

    # Spare groups 00 and 01
    - spare_00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
    - spare_00_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 2322 1350 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 2484 1350 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 2808 1350 ) N ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 3132 1350 ) N ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 3456 1350 ) N ;
    - spare_00_inv_0 INVx2_ASAP7_75t_L + PLACED ( 3780 1350 ) N ;
    - spare_00_inv_1 INVx2_ASAP7_75t_L + PLACED ( 3996 1350 ) N ;
    - spare_00_aoi22_0 AOI22x1_ASAP7_75t_L + PLACED ( 4212 1350 ) N ;
    - spare_00_oai22_0 OAI22x1_ASAP7_75t_L + PLACED ( 4752 1350 ) N ;
    - spare_00_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 5292 1350 ) N ;
    - spare_00_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 5940 1350 ) N ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 6318 1350 ) N ;
    - spare_01_tielo TIELOx1_ASAP7_75t_L + PLACED ( 13500 7020 ) N ;
    - spare_01_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 13662 7020 ) N ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 13824 7020 ) N ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 14148 7020 ) N ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 14472 7020 ) N ;
    - spare_01_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 14796 7020 ) N ;
    - spare_01_inv_0 INVx2_ASAP7_75t_L + PLACED ( 15120 7020 ) N ;
    - spare_01_inv_1 INVx2_ASAP7_75t_L + PLACED ( 15336 7020 ) N ;
    - spare_01_aoi22_0 AOI22x1_ASAP7_75t_L + PLACED ( 15552 7020 ) N ;
    - spare_01_oai22_0 OAI22x1_ASAP7_75t_L + PLACED ( 16092 7020 ) N ;
    - spare_01_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 16632 7020 ) N ;
    - spare_01_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 17280 7020 ) N ;
    - spare_01_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 17658 7020 ) N ;
END COMPONENTS

PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS

NETS 13 ;
    - clk ( PIN clk ) ( u3 CLK ) ( spare_00_flop_0 CLK ) ( spare_01_flop_0 CLK ) ;
    - in ( PIN in ) ( u1 A ) ;
    - n1 ( u1 Y ) ( u2 A ) ( spare_00_inv_0 A ) ;
    - eco_1 ( spare_00_inv_0 Y ) ( u5 A ) ;
    - n2 ( u2 Y ) ( u3 D ) ( spare_01_oai22_0 A1 ) ;
    - n3 ( u3 QN ) ( spare_01_oai22_0 B1 ) ;
    - eco_2 ( spare_01_oai22_0 Y ) ( u4 A ) ;
    - n4 ( u5 Y ) ( u2 B ) ;
    - tie ( u6 L ) ;
    - eco_3 ( spare_01_tiehi H ) ( u3 SE ) ;
    - out ( u4 Y ) ( PIN out ) ;
    - spare_00_low ( spare_00_tielo L ) ( u3 SI )
      ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B )
      ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B )
      ( spare_00_nor2_0 A ) ( spare_00_nor2_0 B )
      ( spare_00_nor2_1 A ) ( spare_00_nor2_1 B )
      ( spare_00_inv_1 A )
      ( spare_00_aoi22_0 A1 ) ( spare_00_aoi22_0 A2 ) ( spare_00_aoi22_0 B1 ) ( spare_00_aoi22_0 B2 )
      ( spare_00_oai22_0 A1 ) ( spare_00_oai22_0 A2 ) ( spare_00_oai22_0 B1 ) ( spare_00_oai22_0 B2 )
      ( spare_00_xor2_0 A ) ( spare_00_xor2_0 B )
      ( spare_00_buf_0 A )
      ( spare_00_flop_0 D ) ( spare_00_flop_0 SE ) ( spare_00_flop_0 SI ) ;
    - spare_01_low ( spare_01_tielo L )
      ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B )
      ( spare_01_nand2_1 A ) ( spare_01_nand2_1 B )
      ( spare_01_nor2_0 A ) ( spare_01_nor2_0 B )
      ( spare_01_nor2_1 A ) ( spare_01_nor2_1 B )
      ( spare_01_inv_0 A )
      ( spare_01_inv_1 A )
      ( spare_01_aoi22_0 A1 ) ( spare_01_aoi22_0 A2 ) ( spare_01_aoi22_0 B1 ) ( spare_01_aoi22_0 B2 )
      ( spare_01_oai22_0 A2 ) ( spare_01_oai22_0 B2 )
      ( spare_01_xor2_0 A ) ( spare_01_xor2_0 B )
      ( spare_01_buf_0 A )
      ( spare_01_flop_0 D ) ( spare_01_flop_0 SE ) ( spare_01_flop_0 SI ) ;
END NETS

END DESIGN
