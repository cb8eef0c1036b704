VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acl_classifier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 412128 235440 ) ;
COMPONENTS 17 ;
    - u_field_src_addr field_search + FIXED ( 2160 133920 ) N ;
    - u_field_dst_addr field_search + FIXED ( 128840 133920 ) N ;
    - u_field_src_port field_search + FIXED ( 2160 2160 ) FS ;
    - u_field_dst_port field_search + FIXED ( 116000 2160 ) FS ;
    - u_xp_cache xp_cache + FIXED ( 294920 2160 ) N ;
    - u_engine.u_rule_ranges.u_ram fakeram_256x128 + FIXED ( 250000 120000 ) N ;
    - u_sensor droop_temp_sensor + FIXED ( 222000 110720 ) N ;
    - u_halo_buffer BUFx2_ASAP7_75t_SL + PLACED ( 225000 108000 ) N ;
    - u_band_buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 60000 110000 ) N ;
    - u_band_buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 60000 112000 ) N ;
    - u_band_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 70000 110000 ) N ;
    - u_band_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 70000 112000 ) N ;
    - u_band_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 80000 110000 ) N ;
    - u_band_buffer_5 INVx1_ASAP7_75t_L + PLACED ( 80000 112000 ) N ;
    - u_band_buffer_6 INVx1_ASAP7_75t_L + PLACED ( 90000 110000 ) N ;
    - u_band_buffer_7 INVx1_ASAP7_75t_L + PLACED ( 90000 112000 ) N ;
    - u_band_buffer_8 INVx1_ASAP7_75t_L + PLACED ( 100000 110000 ) N ;
END COMPONENTS
NETS 4 ;
    - over_m3 ( u_halo_buffer A ) ( u_band_buffer_0 Y )
      + ROUTED M3 ( 225000 100000 ) ( * 130000 ) ;
    - via_v4 ( u_band_buffer_1 Y ) ( u_band_buffer_2 A )
      + ROUTED M5 ( 236000 126000 ) ( * 140000 )
      NEW M4 ( 236000 126000 ) VIA45 ;
    - over_m6 ( u_band_buffer_3 Y ) ( u_band_buffer_4 A )
      + ROUTED M6 ( 200000 117000 ) ( 260000 * ) ;
    - away ( u_band_buffer_5 Y ) ( u_band_buffer_6 A )
      + ROUTED M2 ( 10000 110000 ) ( 20000 * ) ;
END NETS
END DESIGN
