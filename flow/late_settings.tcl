# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin 10
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 30
set balance_buffers_max 16

# routing
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
set eco_hold_margin 5
set sram_clock_buffer BUFx8_ASAP7_75t_L
