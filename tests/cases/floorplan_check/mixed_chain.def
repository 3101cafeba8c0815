VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN link_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - rx_data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5022 5130 ) N ;
    - to_xbar_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8046 5130 ) N ;
    - u_rx_fifo.u_write_pointer_sync.stage1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11016 5130 ) N ;
END COMPONENTS
PINS 6 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 6012 96 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 9996 96 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 10476 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 10956 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 11436 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 11916 96 ) N ;
END PINS
NETS 8 ;
    - rx_data[0] ( PIN rx_data[0] ) ( rx_data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - rx_clk ( PIN rx_clk ) ( rx_data_q\[0\]$_DFF_P_ CLK ) ( u_rx_fifo.u_write_pointer_sync.stage1\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( to_xbar_data\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( rx_data_q\[0\]$_DFF_P_ SE ) ( to_xbar_data\[0\]$_DFF_P_ SE ) ( u_rx_fifo.u_write_pointer_sync.stage1\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( rx_data_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - n1 ( rx_data_q\[0\]$_DFF_P_ QN ) ( to_xbar_data\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - n2 ( to_xbar_data\[0\]$_DFF_P_ QN ) ( u_rx_fifo.u_write_pointer_sync.stage1\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_rx_fifo.u_write_pointer_sync.stage1\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
