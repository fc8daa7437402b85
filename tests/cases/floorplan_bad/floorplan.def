VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1785260 1199520 ) ;
ROW ROW_0 unithd 10120 10880 N DO 3837 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 1185920 FS DO 3837 BY 1 STEP 460 0 ;
COMPONENTS 6 ;
    - u_lane0/u_cal_ram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 50630 750870 ) N ;
    - u_lane0/u_bank0_ram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 590670 750870 ) FS ;
    - u_lane0/u_bank1_ram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1131000 750870 ) N ;
    - u_lane1/u_cal_ram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 50630 51830 ) FS ;
    - u_lane1/u_bank0_ram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 590670 51830 ) FS ;
    - u_lane1/u_bank1_ram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1131000 51830 ) FS ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 599760 ) N ;
    - hit0_valid + NET hit0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 1784760 650000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -150 -500 ) ( 150 500 ) + PLACED ( 200000 500 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ;
    - hit0_valid ( PIN hit0_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
