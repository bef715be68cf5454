VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 48000 ) ;
ROW ROW_0 asap7sc7p5t 28620 2160 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 28620 2430 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 28620 2700 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 28620 2970 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 45430 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_sample_store.g_bank\[0\].g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) FN ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 28620 2160 ) FS ;
    - TAP_TAPCELL_ROW_1_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 28620 2430 ) N ;
    - u_fft.data_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 30000 2160 ) FS ;
    - u_fft.u_unit_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 30000 2430 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 32000 2430 ) N ;
    - _100_ INVx1_ASAP7_75t_L + PLACED ( 32000 2160 ) FS ;
    - rebuffer1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 33000 2160 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 34000 2160 ) FS ;
    - input1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 35000 2160 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 36000 2160 ) FS ;
    - FILLER_1_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 36000 2430 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 30000 0 ) N ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 0 20000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 18880 2160 ) ( 27574 44160 ) ;
END BLOCKAGES
NETS 7 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_fft.u_unit_gate.u_cell CLK ) + USE CLOCK ;
    - _010_ ( u_fft.u_unit_gate.u_cell GCLK ) ( u_fft.data_q$_DFF_P_ CLK ) + USE CLOCK ;
    - _020_ ( _100_ Y ) ( u_fft.data_q$_DFF_P_ D ) + USE SIGNAL ;
    - _030_ ( hold1 Y ) ( _100_ A ) + USE SIGNAL ;
    - _040_ ( rebuffer1 Y ) ( hold1 A ) ( u_fft.u_unit_gate.u_cell ENA ) + USE SIGNAL ;
    - rx_valid ( PIN rx_valid ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( rebuffer1 A ) + USE SIGNAL ;
END NETS
END DESIGN
