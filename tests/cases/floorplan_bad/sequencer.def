# ------------------------------------------------------------------------------
# sequencer.def: floorplan with planted faults, for the floorplan check
# ------------------------------------------------------------------------------
# Port 2's even-word macro is not mirrored, port 7's meta macro lies past
# 0.65 W, in3_tdata[63] stands on the west edge, and no scan chain exists.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sequencer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 147960 ) ( 192240 147960 ) ( 192240 81000 ) ( 295920 81000 ) ( 295920 0 ) ;

COMPONENTS 24 ;
    - g_port\[0\].u_bank.u_even.u_macro fakeram_256x64 + FIXED ( 2592 12960 ) FN ;
    - g_port\[0\].u_bank.u_odd.u_macro fakeram_256x64 + FIXED ( 2592 58320 ) FN ;
    - g_port\[0\].u_meta.u_sram.u_macro fakeram7_64x28 + FIXED ( 4644 103680 ) FN ;
    - g_port\[1\].u_bank.u_even.u_macro fakeram_256x64 + FIXED ( 27324 12960 ) N ;
    - g_port\[1\].u_bank.u_odd.u_macro fakeram_256x64 + FIXED ( 27324 58320 ) N ;
    - g_port\[1\].u_meta.u_sram.u_macro fakeram7_64x28 + FIXED ( 27324 103680 ) N ;
    - g_port\[2\].u_bank.u_even.u_macro fakeram_256x64 + FIXED ( 46980 12960 ) N ;
    - g_port\[2\].u_bank.u_odd.u_macro fakeram_256x64 + FIXED ( 46980 58320 ) FN ;
    - g_port\[2\].u_meta.u_sram.u_macro fakeram7_64x28 + FIXED ( 49140 103680 ) FN ;
    - g_port\[3\].u_bank.u_even.u_macro fakeram_256x64 + FIXED ( 71712 12960 ) N ;
    - g_port\[3\].u_bank.u_odd.u_macro fakeram_256x64 + FIXED ( 71712 58320 ) N ;
    - g_port\[3\].u_meta.u_sram.u_macro fakeram7_64x28 + FIXED ( 71712 103680 ) N ;
    - g_port\[4\].u_bank.u_even.u_macro fakeram_256x64 + FIXED ( 91476 12960 ) FN ;
    - g_port\[4\].u_bank.u_odd.u_macro fakeram_256x64 + FIXED ( 91476 58320 ) FN ;
    - g_port\[4\].u_meta.u_sram.u_macro fakeram7_64x28 + FIXED ( 93528 103680 ) FN ;
    - g_port\[5\].u_bank.u_even.u_macro fakeram_256x64 + FIXED ( 116208 12960 ) N ;
    - g_port\[5\].u_bank.u_odd.u_macro fakeram_256x64 + FIXED ( 116208 58320 ) N ;
    - g_port\[5\].u_meta.u_sram.u_macro fakeram7_64x28 + FIXED ( 116208 103680 ) N ;
    - g_port\[6\].u_bank.u_even.u_macro fakeram_256x64 + FIXED ( 135864 12960 ) FN ;
    - g_port\[6\].u_bank.u_odd.u_macro fakeram_256x64 + FIXED ( 135864 58320 ) FN ;
    - g_port\[6\].u_meta.u_sram.u_macro fakeram7_64x28 + FIXED ( 138024 103680 ) FN ;
    - g_port\[7\].u_bank.u_even.u_macro fakeram_256x64 + FIXED ( 160596 12960 ) N ;
    - g_port\[7\].u_bank.u_odd.u_macro fakeram_256x64 + FIXED ( 160596 58320 ) N ;
    - g_port\[7\].u_meta.u_sram.u_macro fakeram7_64x28 + FIXED ( 210000 103680 ) N ;
END COMPONENTS

PINS 37 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 67548 ) N ;
    - eg_tdata[0] + NET eg_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 194220 80858 ) N ;
    - eg_tdata[127] + NET eg_tdata[127] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 255180 80858 ) N ;
    - eg_tready + NET eg_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 279180 80858 ) N ;
    - in0_tdata[0] + NET in0_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1020 42 ) N ;
    - in0_tdata[63] + NET in0_tdata[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28236 42 ) N ;
    - in0_tready + NET in0_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34716 42 ) N ;
    - in1_tdata[0] + NET in1_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37980 42 ) N ;
    - in1_tdata[63] + NET in1_tdata[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 65196 42 ) N ;
    - in1_tready + NET in1_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 71676 42 ) N ;
    - in2_tdata[0] + NET in2_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 74988 42 ) N ;
    - in2_tdata[63] + NET in2_tdata[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 102204 42 ) N ;
    - in2_tready + NET in2_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 108684 42 ) N ;
    - in3_tdata[0] + NET in3_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 111948 42 ) N ;
    - in3_tdata[63] + NET in3_tdata[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 60012 ) N ;
    - in3_tready + NET in3_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 145644 42 ) N ;
    - in4_tdata[0] + NET in4_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 148956 42 ) N ;
    - in4_tdata[63] + NET in4_tdata[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 176172 42 ) N ;
    - in4_tready + NET in4_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 182652 42 ) N ;
    - in5_tdata[0] + NET in5_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 185964 42 ) N ;
    - in5_tdata[63] + NET in5_tdata[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 213180 42 ) N ;
    - in5_tready + NET in5_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 219660 42 ) N ;
    - in6_tdata[0] + NET in6_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 222924 42 ) N ;
    - in6_tdata[63] + NET in6_tdata[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 250140 42 ) N ;
    - in6_tready + NET in6_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 256620 42 ) N ;
    - in7_tdata[0] + NET in7_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 259932 42 ) N ;
    - in7_tdata[63] + NET in7_tdata[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 287148 42 ) N ;
    - in7_tready + NET in7_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 293628 42 ) N ;
    - ring_alert + NET ring_alert + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 109692 ) N ;
    - ring_rx[0] + NET ring_rx[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 101052 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 66588 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 16860 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 46620 ) N ;
    - time_in[0] + NET time_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 112188 ) N ;
    - time_in[63] + NET time_in[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 142428 ) N ;
    - time_out[0] + NET time_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 192098 112188 ) N ;
    - time_out[63] + NET time_out[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 192098 142428 ) N ;
END PINS

END DESIGN
