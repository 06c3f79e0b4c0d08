yosys -import
source flow/config.tcl

set out $::env(RUN_DIR)
set rtl $::env(RTL)
set ss_libs [liberty_files $vt_first SS]
set seq_lib [lsearch -inline $ss_libs *SEQ*]

# cell and sram views as black boxes
foreach lib $ss_libs {
  read_liberty -lib $lib
}
read_liberty -lib $sram_lib
read_liberty -lib [lsearch -inline [liberty_files R SS] *SEQ*]

read_slang -D SYNTHESIS --keep-hierarchy --top $design -G LANES=$lanes {*}$rtl
hierarchy -check -top $design

# Clock gates instantiated in another Vt are moved to the first Vt, so that
# only timing repair changes the Vt mix.
foreach cell {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx2p67DC ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC} {
  foreach vt {R SL} {
    chtype -map ${cell}_ASAP7_75t_$vt ${cell}_ASAP7_75t_$vt_first
  }
}

# flatten with the hierarchy kept in instance names
scratchpad -set flatten.separator /
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# keep register names for equivalence
yosys rename -wire t:*DFF*

# flops only on cells with a scan twin
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set lib_args {}
foreach lib $ss_libs {
  lappend lib_args -liberty $lib
}
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -script flow/synth.abc -D $period_ps -constr $out/abc.constr {*}$lib_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$lib_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
