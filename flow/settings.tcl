# floorplan
set utilization 0.50
set aspect 3.0
set core_margin 2.16
set site asap7sc7p5t
set macro_halo 2.16
set pin_channel 18.36
set back_gap 4.32
set lane_density 0.55
set lane_pair 1
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_side {
  det_*      south
  crop_*     north
  m_axi_*    west
  s_axil_*   west
  irq        west
  *_clk      west
  *_rst_n    west
  scan_*     west
  test_mode  west
}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set supply_pin_layer M7

# routing
set min_layer M2
set max_layer M7
set clock_min_layer M4

# placement
set place_density 0.60
# Global placement is not timing driven, because at about 130,000 cells the
# timing-driven passes take longer than the flow's time in CI.
set place_timing_driven 0
set merge_padding 1
