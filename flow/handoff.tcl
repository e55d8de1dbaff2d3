# Views for chip integration, from one revision's final database

source [file join [file dirname [info script]] setup.tcl]

set step $::env(HANDOFF_STEP)
set odb [file normalize $::env(HANDOFF_ODB)]
set out [file normalize $::env(HANDOFF_DIR)]
set reports $out/reports
set revision $::env(HANDOFF_REVISION)
set revision_period $::env(HANDOFF_PERIOD)
set top nsss
set spef_corners {SS FF TT}
file mkdir $reports

# Liberty of one corner only. With both corners loaded, write_timing_model
# takes the slow clock-to-output for the fast model too.
proc read_corner {corner} {
  global sram_libs
  foreach lib [concat [cell_libs $corner] $sram_libs] {
    read_liberty $lib
  }
}

proc read_handoff_spef {corner} {
  set spef $::out/${::top}_$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
}

# Parasitics
# Sign-off's files are taken when all three are newer than the database.
# Otherwise the database is extracted as sign-off does it. The kit has one set
# of extraction rules, so every corner gets the same file.
if {$step eq "parasitics"} {
  set signoff_dir $::env(HANDOFF_SIGNOFF_SPEF)
  set fresh 1
  foreach corner $spef_corners {
    set spef $signoff_dir/$corner.spef
    if {![file exists $spef] || [file mtime $spef] <= [file mtime $odb]} {
      set fresh 0
    }
  }
  if {$fresh} {
    foreach corner $spef_corners {
      exec cp -L $signoff_dir/$corner.spef $out/${top}_$corner.spef
    }
    set spef_source "sign-off's [join [lmap corner $spef_corners {file join $signoff_dir $corner.spef}] {, }]"
  } else {
    read_db $odb
    # read_signoff_parasitics would read sign-off's file where this names one
    unset -nocomplain ::env(SIGNOFF_SPEF_DIR)
    read_signoff_parasitics $odb SS
    write_spef $out/${top}_SS.spef
    foreach corner {FF TT} {
      file copy -force $out/${top}_SS.spef $out/${top}_$corner.spef
    }
    set spef_source "extracted from $odb"
  }
  write_lines $reports/parasitics.txt [list "# Written by flow/handoff.tcl" "source $spef_source"]
  puts "Parasitics: $spef_source"
  exit
}

# GDS, abstract and netlists
if {$step eq "physical"} {
  set gds [file rootname $odb].gds
  if {![file exists $gds] || [file mtime $gds] < [file mtime $odb]} {
    error "$gds is missing or older than $odb, so it was not streamed from this database"
  }
  exec cp -L $gds $out/$top.gds

  read_corner SS
  read_db $odb
  set block [ord::get_db_block]
  if {[$block getName] ne $top} {
    error "$odb holds [$block getName], not $top"
  }

  # Physical-only masters: fill and decap (CORE_SPACER in this kit), taps, end caps
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {[$master isFiller] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        lappend physical_only [$master getName]
      }
    }
  }

  # The supply pins must be the M7 straps
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$odb has no $name terminal"
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {![llength $layers] || [lsort -unique $layers] ne "M7"} {
      error "the $name terminal holds shapes on {[lsort -unique $layers]}, where the grid puts M7 straps"
    }
  }

  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  write_verilog -remove_cells $physical_only $out/$top.v
  write_verilog $out/${top}_all_cells.v
  write_verilog -include_pwr_gnd $out/${top}_lvs.v

  # Figures the checks compare the views with
  set instances 0
  set logical 0
  set masters {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr instances
    dict set masters [$master getName] 1
    if {[$master isBlock]} {
      dict set macros [$master getName] 1
    }
    if {[$master getName] ni $physical_only} {
      incr logical
    }
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [[$box getTechLayer] getName]
      }
    }
    dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] $boxes]
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
  set port_names [lmap name [dict keys $ports] {json_string $name}]
  set master_names [lmap name [dict keys $masters] {json_string $name}]
  set macro_names [lmap name [dict keys $macros] {json_string $name}]
  write_lines $reports/design.json [list \
    "\{" \
    "  \"written_by\": \"flow/handoff.tcl\"," \
    "  \"top\": [json_string $top]," \
    "  \"die\": \[[join $die_um {, }]\]," \
    "  \"instances\": $instances," \
    "  \"masters\": \[[join $master_names {, }]\]," \
    "  \"macros\": \[[join $macro_names {, }]\]," \
    "  \"ports\": \[[join $port_names {, }]\]" \
    "\}"]
  write_lines $reports/design.tcl [list \
    "# Written by flow/handoff.tcl from $odb" \
    [list set design(top) $top] \
    [list set design(die) $die_um] \
    [list set design(instances) $instances] \
    [list set design(logical_instances) $logical] \
    [list set design(masters) [dict keys $masters]] \
    [list set design(macros) [dict keys $macros]] \
    [list set design(ports) $ports]]
  exit
}

# SDC of one mode, standing alone
# The committed SDCs give port delays against the register nearest the mean
# clock arrival (-reference_pin). Here the mean arrival of the routed design at
# SS is folded into each number instead, so a delay counts from the clock's
# edge at its port: an input delay adds the mean, an output delay subtracts it.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set sdc constraints/$mode.sdc
  if {[info exists ::env(HANDOFF_SDC)]} {
    set sdc $::env(HANDOFF_SDC)
  }
  set corner SS
  read_corner $corner
  read_db $odb
  read_handoff_spef $corner
  # The SDCs set globals of their own (period, clock), so the names here differ
  set ::clock_tree_built 1
  set ::core_clk_period $revision_period
  read_sdc $sdc

  set means {}
  foreach clock {core_clk axi_clk} {
    dict set means $clock [mean_clock_arrival $clock]
  }

  # Reference for the check of the view: check_setup and the slack at every port
  with_output_to_variable setup_report { check_setup -verbose }
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[[[ord::get_db_block] findBTerm $name] getSigType] ne "SIGNAL"} continue
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }

  # Three digits, since with four the float periods come out as 1808.4399
  set raw $reports/${mode}_write_sdc.sdc
  write_sdc -no_timestamp -digits 3 $raw
  set handle [open $raw]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle

  set delay_pattern {^(set_(?:input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\]( -min| -max)? -add_delay -reference_pin \[get_pins \{([^{}]+)\}\] (\[get_ports \{[^{}]+\}\])$}
  set body {}
  set references {}
  set folded 0
  foreach line $lines {
    if {[string match "#*" $line]} continue
    if {[regexp {^set_(input|output)_delay } $line]} {
      if {![regexp $delay_pattern $line -> command value clock side pin ports]} {
        error "$raw: a port delay in a form this step does not resolve: $line"
      }
      if {![dict exists $means $clock]} {
        error "$raw: a port delay against $clock, which has no mean arrival: $line"
      }
      dict lappend references $clock $pin
      set mean [dict get $means $clock]
      set number [expr {$command eq "set_input_delay" ? $value + $mean : $value - $mean}]
      set line [format "%s %.3f -clock \[get_clocks {%s}\]%s -add_delay %s" $command $number $clock $side $ports]
      incr folded
    }
    if {[regexp {reference_pin|^source |at_mean_arrival|period_share} $line]} {
      error "$raw: the view would not stand alone: $line"
    }
    lappend body $line
  }
  if {!$folded} {
    error "$raw holds no port delay"
  }

  # The slack of a port may move by as much as the reference register's early
  # or late arrival lies from the mean, and by 0.5 ps more for rounding
  set tolerance 0.0
  dict for {clock pins} $references {
    set pins [lsort -unique $pins]
    if {[llength $pins] != 1} {
      error "$raw: $clock has port delays against [llength $pins] reference pins"
    }
    set mean [dict get $means $clock]
    foreach property {arrival_max_rise arrival_min_rise} {
      set arrival [get_property [get_pins $pins] $property]
      set tolerance [expr {max($tolerance, abs($arrival - $mean))}]
    }
  }
  set tolerance [expr {$tolerance + 0.5}]

  set header [list \
    "# Written by flow/handoff.tcl from $sdc" \
    "# $top revision $revision (core_clk $revision_period ps in func), mode $mode, port delays from corner $corner" \
    "# Port delays count from the clock's edge at its port. Each holds the mean clock" \
    "# arrival at the registers of the routed design at $corner, added to an input delay" \
    "# and subtracted from an output delay:" \
    [format "#   core_clk %.3f ps, axi_clk %.3f ps" [dict get $means core_clk] [dict get $means axi_clk]]]
  write_lines $out/${top}_$mode.sdc [concat $header $body]

  # The timing models are written without the port drivers, since the clock
  # port's driver would otherwise be counted into every arc
  set model_header [list \
    "# Written by flow/handoff.tcl: ${top}_$mode.sdc without set_driving_cell, for write_timing_model"]
  write_lines $reports/${mode}_model.sdc \
    [concat $model_header [lsearch -all -inline -not -glob $body set_driving_cell*]]

  write_lines $reports/${mode}_reference.tcl [list \
    "# Written by flow/handoff.tcl: $sdc on the routed design at $corner" \
    [list set reference(tolerance) $tolerance] \
    [list set reference(check_setup) [lsort [lsearch -all -inline [split $setup_report "\n"] Warning*]]] \
    [list set reference(slacks) $slacks]]
  puts [format "%s: %d port delays folded, mean arrival core_clk %.3f ps, axi_clk %.3f ps, tolerance %.1f ps" \
    $mode $folded [dict get $means core_clk] [dict get $means axi_clk] $tolerance]
  exit
}

# Timing model of one mode and corner
if {$step eq "liberty"} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  set library [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  read_corner $corner

  # The layout's netlist without physical-only cells, rather than the
  # database, whose supply terminals would become plain input pins of the model
  read_verilog $out/$top.v
  link_design $top
  read_handoff_spef $corner
  read_sdc $reports/${mode}_model.sdc

  # Shift holds scan_en at 1, which reaches the SE pin of every clock gate.
  # OpenSTA then keeps only the gate's conditional arc from CLK to GCLK, which
  # passes the falling edge alone, so the registers behind the gates lose their
  # clock and most chains would get no arc. scan_en is left free instead: the
  # scan flip-flops are timed on D and on SI, and scan_en gets arcs of its own.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # The model is written before anything else is timed. Once delays have been
  # found with the SDC's port loads, write_timing_model keeps the 5 fF of
  # set_load in every input pin's capacitance, and its clock-to-output arcs
  # read up to 15 ps late at SS against the netlist at the same load.
  write_timing_model -library_name $library -cell_name $top $out/$library.lib

  # Ports on a timed path, each of which must have an arc in the model, with
  # their slack. The derates are taken off first, as the model holds none.
  unset_timing_derate
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set timed {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {[llength [find_timing_paths $side $port -path_delay min_max]]} {
      dict set timed $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  write_lines $reports/model_$library.tcl [list \
    "# Written by flow/handoff.tcl: ports with a timed path at $corner in mode $mode," \
    "# with their setup and hold slack without derates" \
    [list set timed_ports $timed]]
  puts "Timing model $library: [dict size $timed] timed ports"
  exit
}

error "HANDOFF_STEP is $step, not parasitics, physical, sdc or liberty"
