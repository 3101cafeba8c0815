# written by small_layouts.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cardston_nic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 189540 0 ) ( 390420 0 ) ( 390420 313740 ) ( 0 313740 ) ( 0 161460 ) ( 189540 161460 ) ;
COMPONENTS 40 ;
    - u_link0 link_port + FIXED ( 1104 214920 ) N ;
    - u_link1 link_port + FIXED ( 302496 214920 ) N ;
    - u_link2 link_port + FIXED ( 302496 110700 ) N ;
    - u_link3 link_port + FIXED ( 302496 6480 ) FS ;
    - u_host0.u_receive.u_receive_staging.u_ram fakeram_256x128 + FIXED ( 88506 228624 ) FN ;
    - u_host0.u_send.u_send_staging.u_ram fakeram_256x128 + FIXED ( 127386 228624 ) N ;
    - u_host0.u_send.u_descriptor_queue.u_ram fakeregfile_128x64 + FIXED ( 112098 180960 ) N ;
    - u_host0.u_receive.u_receive_staging.address_buffer BUFx2_ASAP7_75t_R + PLACED ( 109226 268624 ) N ;
    - u_host0.u_send.u_send_staging.address_buffer BUFx2_ASAP7_75t_R + PLACED ( 123386 268624 ) N ;
    - u_host0.u_send.u_descriptor_queue.address_buffer BUFx2_ASAP7_75t_R + PLACED ( 108098 196960 ) N ;
    - u_host1.u_receive.u_receive_staging.u_ram fakeram_256x128 + FIXED ( 144180 228624 ) FN ;
    - u_host1.u_send.u_send_staging.u_ram fakeram_256x128 + FIXED ( 183060 228624 ) N ;
    - u_host1.u_send.u_descriptor_queue.u_ram fakeregfile_128x64 + FIXED ( 167778 180960 ) N ;
    - u_host1.u_receive.u_receive_staging.address_buffer BUFx2_ASAP7_75t_R + PLACED ( 164900 268624 ) N ;
    - u_host1.u_send.u_send_staging.address_buffer BUFx2_ASAP7_75t_R + PLACED ( 179060 268624 ) N ;
    - u_host1.u_send.u_descriptor_queue.address_buffer BUFx2_ASAP7_75t_R + PLACED ( 163778 196960 ) N ;
    - u_host2.u_receive.u_receive_staging.u_ram fakeram_256x128 + FIXED ( 190620 1104 ) FN ;
    - u_host2.u_send.u_send_staging.u_ram fakeram_256x128 + FIXED ( 229500 1104 ) N ;
    - u_host2.u_send.u_descriptor_queue.u_ram fakeregfile_128x64 + FIXED ( 214194 99168 ) N ;
    - u_host2.u_receive.u_receive_staging.address_buffer BUFx2_ASAP7_75t_R + PLACED ( 211340 41104 ) N ;
    - u_host2.u_send.u_send_staging.address_buffer BUFx2_ASAP7_75t_R + PLACED ( 225500 41104 ) N ;
    - u_host2.u_send.u_descriptor_queue.address_buffer BUFx2_ASAP7_75t_R + PLACED ( 210194 115168 ) N ;
    - u_host3.u_receive.u_receive_staging.u_ram fakeram_256x128 + FIXED ( 246294 1104 ) FN ;
    - u_host3.u_send.u_send_staging.u_ram fakeram_256x128 + FIXED ( 285174 1104 ) N ;
    - u_host3.u_send.u_descriptor_queue.u_ram fakeregfile_128x64 + FIXED ( 288114 110736 ) N ;
    - u_host3.u_receive.u_receive_staging.address_buffer BUFx2_ASAP7_75t_R + PLACED ( 267014 41104 ) N ;
    - u_host3.u_send.u_send_staging.address_buffer BUFx2_ASAP7_75t_R + PLACED ( 281174 41104 ) N ;
    - u_host3.u_send.u_descriptor_queue.address_buffer BUFx2_ASAP7_75t_R + PLACED ( 284114 126736 ) N ;
    - u_clock.divider$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 192000 166000 ) N ;
    - u_clock.u_cfg_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 194000 166000 ) N ;
    - u_clock.u_regs_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 196000 166000 ) N ;
    - u_reset_sync.stage1$_DFF_PN0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 198000 166000 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 230000 120000 ) N ;
    - u_xbar.grant\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 200000 170000 ) N ;
    - u_host0.u_send.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100000 170000 ) N ;
    - u_host2.u_receive.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 240000 120000 ) N ;
    - u_regs.counter\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 200000 ) N ;
    - hold_buffer_1 HB1xp67_ASAP7_75t_R + PLACED ( 22000 200000 ) N ;
    - u_regs.counter\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 24000 200000 ) N ;
    - u_regs.rdata\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 200000 ) N ;
END COMPONENTS
PINS 80 ;
    - link0_rx_data[0] + NET link0_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 11104 313640 ) N ;
    - link0_rx_type[0] + NET link0_rx_type[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 13104 313640 ) N ;
    - link0_tx_data[0] + NET link0_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 61104 313640 ) N ;
    - link0_tx_type[0] + NET link0_tx_type[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 63104 313640 ) N ;
    - rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 71104 313640 ) N ;
    - tx_clk0 + NET tx_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 72104 313640 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 73104 313640 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 74104 313640 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 75104 313640 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 76104 313640 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 77104 313640 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 78104 313640 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 79104 313640 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 80104 313640 ) N ;
    - link1_rx_data[0] + NET link1_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 312496 313640 ) N ;
    - link1_rx_type[0] + NET link1_rx_type[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 314496 313640 ) N ;
    - link1_tx_data[0] + NET link1_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 362496 313640 ) N ;
    - link1_tx_type[0] + NET link1_tx_type[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 364496 313640 ) N ;
    - rx_clk1 + NET rx_clk1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 372496 313640 ) N ;
    - tx_clk1 + NET tx_clk1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 373496 313640 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 374496 313640 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 375496 313640 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 376496 313640 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 377496 313640 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 378496 313640 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 379496 313640 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 380496 313640 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 381496 313640 ) N ;
    - link2_rx_data[0] + NET link2_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 120700 ) N ;
    - link2_rx_type[0] + NET link2_rx_type[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 122700 ) N ;
    - link2_tx_data[0] + NET link2_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 150700 ) N ;
    - link2_tx_type[0] + NET link2_tx_type[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 152700 ) N ;
    - rx_clk2 + NET rx_clk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 180700 ) N ;
    - tx_clk2 + NET tx_clk2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 181700 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 182700 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 183700 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 184700 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 185700 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 186700 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 187700 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 188700 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 189700 ) N ;
    - link3_rx_data[0] + NET link3_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 16480 ) N ;
    - link3_rx_type[0] + NET link3_rx_type[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 18480 ) N ;
    - link3_tx_data[0] + NET link3_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 46480 ) N ;
    - link3_tx_type[0] + NET link3_tx_type[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 48480 ) N ;
    - rx_clk3 + NET rx_clk3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 76480 ) N ;
    - tx_clk3 + NET tx_clk3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 77480 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 78480 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 79480 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 80480 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 81480 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 82480 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 83480 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 84480 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 390320 85480 ) N ;
    - host0_in_data[0] + NET host0_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 40000 161660 ) N ;
    - host0_out_valid + NET host0_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 60000 161660 ) N ;
    - host1_in_data[0] + NET host1_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 120000 161660 ) N ;
    - host1_out_valid + NET host1_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 140000 161660 ) N ;
    - host2_in_data[0] + NET host2_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 189740 30000 ) N ;
    - host2_out_valid + NET host2_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 189740 50000 ) N ;
    - host3_in_data[0] + NET host3_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 189740 100000 ) N ;
    - host3_out_valid + NET host3_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 189740 120000 ) N ;
    - s_axi_awaddr[0] + NET s_axi_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 170000 ) N ;
    - s_axi_rdata[0] + NET s_axi_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 172000 ) N ;
    - cfg_clk_out + NET cfg_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 174000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 187548 161660 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 176000 161660 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 177000 161660 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 178000 161660 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 179000 161660 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 180000 161660 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 181000 161660 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 182000 161660 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 184000 161660 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 185000 161660 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 186000 161660 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 187000 161660 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 188000 161660 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE STRIPE ( 0 170000 ) ( 390420 170000 )
      NEW M9 2000 + SHAPE STRIPE ( 5000 0 ) ( 5000 313740 ) ;
END SPECIALNETS
NETS 101 ;
    - u_host0_u_receive_u_receive_staging_address_buffer_out ( u_host0.u_receive.u_receive_staging.address_buffer Y ) ( u_host0.u_receive.u_receive_staging.u_ram addr_in[0] ) + USE SIGNAL ;
    - u_host0_u_send_u_send_staging_address_buffer_out ( u_host0.u_send.u_send_staging.address_buffer Y ) ( u_host0.u_send.u_send_staging.u_ram addr_in[0] ) + USE SIGNAL ;
    - u_host0_u_send_u_descriptor_queue_address_buffer_out ( u_host0.u_send.u_descriptor_queue.address_buffer Y ) ( u_host0.u_send.u_descriptor_queue.u_ram waddr_in[0] ) + USE SIGNAL ;
    - u_host1_u_receive_u_receive_staging_address_buffer_out ( u_host1.u_receive.u_receive_staging.address_buffer Y ) ( u_host1.u_receive.u_receive_staging.u_ram addr_in[0] ) + USE SIGNAL ;
    - u_host1_u_send_u_send_staging_address_buffer_out ( u_host1.u_send.u_send_staging.address_buffer Y ) ( u_host1.u_send.u_send_staging.u_ram addr_in[0] ) + USE SIGNAL ;
    - u_host1_u_send_u_descriptor_queue_address_buffer_out ( u_host1.u_send.u_descriptor_queue.address_buffer Y ) ( u_host1.u_send.u_descriptor_queue.u_ram waddr_in[0] ) + USE SIGNAL ;
    - u_host2_u_receive_u_receive_staging_address_buffer_out ( u_host2.u_receive.u_receive_staging.address_buffer Y ) ( u_host2.u_receive.u_receive_staging.u_ram addr_in[0] ) + USE SIGNAL ;
    - u_host2_u_send_u_send_staging_address_buffer_out ( u_host2.u_send.u_send_staging.address_buffer Y ) ( u_host2.u_send.u_send_staging.u_ram addr_in[0] ) + USE SIGNAL ;
    - u_host2_u_send_u_descriptor_queue_address_buffer_out ( u_host2.u_send.u_descriptor_queue.address_buffer Y ) ( u_host2.u_send.u_descriptor_queue.u_ram waddr_in[0] ) + USE SIGNAL ;
    - u_host3_u_receive_u_receive_staging_address_buffer_out ( u_host3.u_receive.u_receive_staging.address_buffer Y ) ( u_host3.u_receive.u_receive_staging.u_ram addr_in[0] ) + USE SIGNAL ;
    - u_host3_u_send_u_send_staging_address_buffer_out ( u_host3.u_send.u_send_staging.address_buffer Y ) ( u_host3.u_send.u_send_staging.u_ram addr_in[0] ) + USE SIGNAL ;
    - u_host3_u_send_u_descriptor_queue_address_buffer_out ( u_host3.u_send.u_descriptor_queue.address_buffer Y ) ( u_host3.u_send.u_descriptor_queue.u_ram waddr_in[0] ) + USE SIGNAL ;
    - link0_rx_data[0] ( PIN link0_rx_data[0] ) ( u_link0 rx_data[0] ) + USE SIGNAL ;
    - link0_rx_type[0] ( PIN link0_rx_type[0] ) ( u_link0 rx_type[0] ) + USE SIGNAL ;
    - link0_tx_data[0] ( PIN link0_tx_data[0] ) ( u_link0 tx_data[0] ) + USE SIGNAL ;
    - link0_tx_type[0] ( PIN link0_tx_type[0] ) ( u_link0 tx_type[0] ) + USE SIGNAL ;
    - rx_clk0 ( PIN rx_clk0 ) ( u_link0 rx_clk ) + USE SIGNAL ;
    - tx_clk0 ( PIN tx_clk0 ) ( u_link0 tx_clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_link0 scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_link0 scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_link0 scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_link0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_link0 scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_link0 scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_link0 scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_link0 scan_out[3] ) + USE SIGNAL ;
    - link1_rx_data[0] ( PIN link1_rx_data[0] ) ( u_link1 rx_data[0] ) + USE SIGNAL ;
    - link1_rx_type[0] ( PIN link1_rx_type[0] ) ( u_link1 rx_type[0] ) + USE SIGNAL ;
    - link1_tx_data[0] ( PIN link1_tx_data[0] ) ( u_link1 tx_data[0] ) + USE SIGNAL ;
    - link1_tx_type[0] ( PIN link1_tx_type[0] ) ( u_link1 tx_type[0] ) + USE SIGNAL ;
    - rx_clk1 ( PIN rx_clk1 ) ( u_link1 rx_clk ) + USE SIGNAL ;
    - tx_clk1 ( PIN tx_clk1 ) ( u_link1 tx_clk ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_link1 scan_in[0] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_link1 scan_in[1] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_link1 scan_in[2] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_link1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_link1 scan_out[0] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_link1 scan_out[1] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_link1 scan_out[2] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_link1 scan_out[3] ) + USE SIGNAL ;
    - link2_rx_data[0] ( PIN link2_rx_data[0] ) ( u_link2 rx_data[0] ) + USE SIGNAL ;
    - link2_rx_type[0] ( PIN link2_rx_type[0] ) ( u_link2 rx_type[0] ) + USE SIGNAL ;
    - link2_tx_data[0] ( PIN link2_tx_data[0] ) ( u_link2 tx_data[0] ) + USE SIGNAL ;
    - link2_tx_type[0] ( PIN link2_tx_type[0] ) ( u_link2 tx_type[0] ) + USE SIGNAL ;
    - rx_clk2 ( PIN rx_clk2 ) ( u_link2 rx_clk ) + USE SIGNAL ;
    - tx_clk2 ( PIN tx_clk2 ) ( u_link2 tx_clk ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_link2 scan_in[0] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_link2 scan_in[1] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_link2 scan_in[2] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_link2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_link2 scan_out[0] ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_link2 scan_out[1] ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_link2 scan_out[2] ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_link2 scan_out[3] ) + USE SIGNAL ;
    - link3_rx_data[0] ( PIN link3_rx_data[0] ) ( u_link3 rx_data[0] ) + USE SIGNAL ;
    - link3_rx_type[0] ( PIN link3_rx_type[0] ) ( u_link3 rx_type[0] ) + USE SIGNAL ;
    - link3_tx_data[0] ( PIN link3_tx_data[0] ) ( u_link3 tx_data[0] ) + USE SIGNAL ;
    - link3_tx_type[0] ( PIN link3_tx_type[0] ) ( u_link3 tx_type[0] ) + USE SIGNAL ;
    - rx_clk3 ( PIN rx_clk3 ) ( u_link3 rx_clk ) + USE SIGNAL ;
    - tx_clk3 ( PIN tx_clk3 ) ( u_link3 tx_clk ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_link3 scan_in[0] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_link3 scan_in[1] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_link3 scan_in[2] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_link3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_link3 scan_out[0] ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_link3 scan_out[1] ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_link3 scan_out[2] ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_link3 scan_out[3] ) + USE SIGNAL ;
    - host0_in_data[0] ( PIN host0_in_data[0] ) + USE SIGNAL ;
    - host0_out_valid ( PIN host0_out_valid ) + USE SIGNAL ;
    - host1_in_data[0] ( PIN host1_in_data[0] ) + USE SIGNAL ;
    - host1_out_valid ( PIN host1_out_valid ) + USE SIGNAL ;
    - host2_in_data[0] ( PIN host2_in_data[0] ) + USE SIGNAL ;
    - host2_out_valid ( PIN host2_out_valid ) + USE SIGNAL ;
    - host3_in_data[0] ( PIN host3_in_data[0] ) + USE SIGNAL ;
    - host3_out_valid ( PIN host3_out_valid ) + USE SIGNAL ;
    - s_axi_awaddr[0] ( PIN s_axi_awaddr[0] ) + USE SIGNAL ;
    - s_axi_rdata[0] ( PIN s_axi_rdata[0] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_link0 core_clk ) ( u_link1 core_clk ) ( u_link2 core_clk ) ( u_link3 core_clk ) ( u_clock.divider$_DFF_P_ CLK ) ( u_clock.u_regs_gate.u_icg CLK ) ( u_reset_sync.stage1$_DFF_PN0_ CLK ) ( clkbuf_0_core_clk A ) ( u_xbar.grant\[0\]$_DFF_P_ CLK ) + USE SIGNAL
      + ROUTED M5 ( 187548 161660 ) ( * 170000 )
      NEW M5 ( 187548 170000 ) VIA56
      NEW M6 ( 187548 170000 ) VIA67
      NEW M7 ( 187548 170000 ) ( 196000 * ) ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_link0 scan_en ) ( u_link1 scan_en ) ( u_link2 scan_en ) ( u_link3 scan_en ) ( u_clock.u_cfg_gate.u_icg SE ) ( u_clock.u_regs_gate.u_icg SE ) ( u_xbar.grant\[0\]$_DFF_P_ SE ) ( u_host0.u_send.state\[0\]$_DFF_P_ SE ) ( u_host2.u_receive.state\[0\]$_DFF_P_ SE ) ( u_regs.counter\[0\]$_DFF_P_ SE ) ( u_regs.counter\[1\]$_DFF_P_ SE ) ( u_regs.rdata\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_xbar.grant\[0\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M5 ( 178000 161660 ) ( * 170000 )
      NEW M4 ( 178000 170000 ) ( 200000 * )
      NEW M4 ( 178000 170000 ) VIA45 ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_host0.u_send.state\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_host2.u_receive.state\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_regs.counter\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_regs.rdata\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_link0_to_xbar_data ( u_link0 to_xbar_data[0] ) + USE SIGNAL ;
    - u_link1_to_xbar_data ( u_link1 to_xbar_data[0] ) + USE SIGNAL ;
    - u_link2_to_xbar_data ( u_link2 to_xbar_data[0] ) + USE SIGNAL ;
    - u_link3_to_xbar_data ( u_link3 to_xbar_data[0] ) + USE SIGNAL ;
    - u_clock.divider ( u_clock.divider$_DFF_P_ QN ) ( u_clock.divider$_DFF_P_ D ) ( u_clock.u_cfg_gate.u_icg CLK ) + USE SIGNAL ;
    - cfg_clk ( u_clock.u_cfg_gate.u_icg GCLK ) ( PIN cfg_clk_out ) ( u_regs.rdata\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - gated_regs_clk ( u_clock.u_regs_gate.u_icg GCLK ) ( u_host0.u_send.state\[0\]$_DFF_P_ CLK ) ( u_regs.counter\[0\]$_DFF_P_ CLK ) ( u_regs.counter\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - clknet_host2 ( clkbuf_0_core_clk Y ) ( u_host2.u_receive.state\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_xbar.grant\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( u_host0.u_send.state\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( u_host2.u_receive.state\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - u_regs.counter_0__DFF_P_scan ( u_regs.counter\[0\]$_DFF_P_ QN ) ( hold_buffer_1 A ) + USE SIGNAL ;
    - hold_buffer_1_out ( hold_buffer_1 Y ) ( u_regs.counter\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( u_regs.counter\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_out[20] ( PIN scan_out[20] ) ( u_regs.rdata\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
