# Yosys mapping steps

# Name every flop after its register and map the flops
proc map_flops {liberty dont_use_args} {
  splitnets
  yosys rename -wire t:*DFF*
  opt -purge
  dfflibmap -liberty $liberty {*}$dont_use_args
  opt
  setundef -zero
}

# Map logic with ABC against the 12.5 ns core period
# The constraints file gives ABC the driver and load that it buffers and sizes for.
proc map_logic {liberty dont_use_args constraints_file} {
  set channel [open $constraints_file w]
  puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
  puts $channel "set_load 5"
  close $channel
  abc -liberty $liberty {*}$dont_use_args -constr $constraints_file -D 12500
}

# Tie constants, check and write the netlist
proc write_mapped_netlist {liberty build_dir} {
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
  insbuf -buf sky130_fd_sc_hd__buf_4 A X
  check -assert -mapped
  tee -o $build_dir/reports/synth_stat.txt stat -liberty $liberty
  write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
}
