# written by small_layouts.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN link_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - u_rx_front_end.data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 10260 ) N ;
    - u_tx_back_end.data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 10260 ) N ;
    - u_rx_control.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 10260 ) N ;
    - u_tx_control.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 16000 10260 ) N ;
    - u_clock_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 12000 12420 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 16000 12420 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
END COMPONENTS
PINS 14 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 6000 19904 ) N ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 14000 19904 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 7000 19904 ) N ;
    - tx_clk + NET tx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 15000 19904 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 2000 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3000 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 8000 96 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 9000 96 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 10000 96 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 11000 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 12000 96 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 13000 96 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 14000 96 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 15000 96 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE STRIPE ( 1080 1080 ) ( 18920 1080 )
      NEW M2 18 + SHAPE STRIPE ( 1080 1350 ) ( 18920 1350 ) ;
END SPECIALNETS
NETS 16 ;
    - rx_data[0] ( PIN rx_data[0] ) ( u_rx_front_end.data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - tx_data[0] ( PIN tx_data[0] ) + USE SIGNAL ;
    - rx_clk ( PIN rx_clk ) ( u_rx_front_end.data\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - tx_clk ( PIN tx_clk ) ( u_tx_back_end.data\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_clock_gate.u_icg CLK ) ( clkbuf_0_core_clk A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_clock_gate.u_icg SE ) ( u_rx_front_end.data\[0\]$_DFF_P_ SE ) ( u_tx_back_end.data\[0\]$_DFF_P_ SE ) ( u_rx_control.state\[0\]$_DFF_P_ SE ) ( u_tx_control.state\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_rx_front_end.data\[0\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M5 ( 8000 96 ) ( * 5000 )
      NEW M4 ( 8000 5000 ) VIA45
      NEW M4 ( 8000 5000 ) ( 4000 * )
      NEW M3 ( 4000 5000 ) VIA34
      NEW M3 ( 4000 5000 ) ( * 10400 )
      NEW M2 ( 4000 10400 ) VIA23 ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_tx_back_end.data\[0\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M5 ( 9000 96 ) ( * 5000 )
      NEW M4 ( 9000 5000 ) VIA45
      NEW M4 ( 9000 5000 ) ( 8000 * )
      NEW M3 ( 8000 5000 ) VIA34
      NEW M3 ( 8000 5000 ) ( * 10400 )
      NEW M2 ( 8000 10400 ) VIA23 ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_rx_control.state\[0\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M5 ( 10000 96 ) ( * 5000 )
      NEW M4 ( 10000 5000 ) VIA45
      NEW M4 ( 10000 5000 ) ( 12000 * )
      NEW M3 ( 12000 5000 ) VIA34
      NEW M3 ( 12000 5000 ) ( * 10400 )
      NEW M2 ( 12000 10400 ) VIA23 ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_tx_control.state\[0\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M5 ( 11000 96 ) ( * 5000 )
      NEW M4 ( 11000 5000 ) VIA45
      NEW M4 ( 11000 5000 ) ( 16000 * )
      NEW M3 ( 16000 5000 ) VIA34
      NEW M3 ( 16000 5000 ) ( * 10400 )
      NEW M2 ( 16000 10400 ) VIA23 ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_rx_front_end.data\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_tx_back_end.data\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_rx_control.state\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_tx_control.state\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - gated_core_clk ( u_clock_gate.u_icg GCLK ) ( u_rx_control.state\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - clknet_core_clk ( clkbuf_0_core_clk Y ) ( u_tx_control.state\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
