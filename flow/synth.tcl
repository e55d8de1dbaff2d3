# Yosys synthesis for ASAP7, run as: yosys -c flow/synth.tcl

yosys -import
source [file join [file dirname [info script]] setup.tcl]

set top $::env(DESIGN_TOP)
set netlist $::env(SYNTH_NETLIST)
set work_dir [file dirname $netlist]
file mkdir $work_dir

# Liberty, uncompressed for ABC
set synth_libs {}
foreach lib [cell_libs SS] {
  set plain $work_dir/[file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    if {![file exists $plain]} {
      exec gzip -dc $lib > $plain
    }
    lappend synth_libs $plain
  } else {
    lappend synth_libs $lib
  }
}
set dff_lib [lsearch -inline $synth_libs *SEQ_LVT_SS*]

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}

# Cells and SRAMs as black boxes
foreach lib $synth_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $sram_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $top -D SYNTHESIS --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Arrays become registers and case tables become logic at once, so that each
# flip-flop carries its RTL register's name and stays where the RTL has it.
# Left to synth's memory passes, small arrays came out as one wide register
# (u_fft.pipe_row_b[0][28] for pipe_row_b[4][4]) and the lanes' oscillator
# index was moved behind its quarter-wave table; sign-off's rtl check then
# found 1,240 RTL registers without a partner (run r05).
yosys proc -norom
memory_collect
memory_map
opt_clean

# Lanes stay separate modules until mapping is done. Flattened early, the
# equal registers of different lanes would be merged into one.
foreach module [split [string trim [tee -q -s result.string select -list-mod A:top %n nsss_lane*]] "\n"] {
  if {$module ne ""} {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Booth multipliers and Kogge-Stone adders: the plain array multipliers and
# ripple adders left the first partial-product stages 30 to 140 ps short
synth -top $top -flatten -run :fine -booth
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -flatten -run fine: -noabc

# Flip-flops named after the register they hold
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

dfflibmap -liberty $dff_lib {*}$dont_use_args
opt

setundef -zero

# Mapping for delay against the flow period. No adder map: with the kit's full
# and half adders, multipliers map slower than with ABC's own gates.
set constraints $work_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(FLOW_PERIOD)

# Named cells keep their lane's prefix when flattened, which the lane
# regions of the floorplan rely on
yosys rename -enumerate nsss_lane*/t:*
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $work_dir/synth_check.txt check
tee -o $work_dir/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist
