# A copy of a database with one clock pin made wrong, for the polarity check's self-test

foreach key {POLARITY_INPUT POLARITY_OUTPUT POLARITY_DAMAGE} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    puts "$key is unset"
    exit 1
  }
}
set damage $::env(POLARITY_DAMAGE)
set gate_name u_regs.g_doppler\[0\].u_gate.u_icg
if {[info exists ::env(POLARITY_GATE)]} {
  set gate_name $::env(POLARITY_GATE)
}

read_db $::env(POLARITY_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# The database escapes the brackets of flattened names
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    puts "no instance $name"
    exit 1
  }
  return $inst
}

switch $damage {
  inverter {
    # Gate clock through an inverter
    set gate [find_inst $gate_name]
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] polarity_selftest_inverter]
    set new_net [odb::dbNet_create $block polarity_selftest_inverted]
    $clock_pin disconnect
    $clock_pin connect $new_net
    [$inverter findITerm Y] connect $new_net
    [$inverter findITerm A] connect $old_net
    puts "expect FAIL polarity/inverter/[$gate getName]/CLK: inverter [$inverter getName] (INVx2_ASAP7_75t_L)"
    set cell [$inverter getName]
  }
  tie {
    # First spare flip-flop clocked from a tie cell
    set spare ""
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set spare $inst
        break
      }
    }
    if {$spare eq ""} {
      puts "no spare flip-flop in $::env(POLARITY_INPUT)"
      exit 1
    }
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] polarity_selftest_tie]
    set low_net [odb::dbNet_create $block polarity_selftest_low]
    [$tie findITerm L] connect $low_net
    set clock_pin [$spare findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $low_net
    puts "expect FAIL polarity/spare-tied/[$spare getName]/CLK: tied by [$tie getName] (TIELOx1_ASAP7_75t_L)"
    set cell [$tie getName]
  }
  edge {
    # First flip-flop swapped for its falling-edge twin
    set flop ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L" && ![string match spare_* [$inst getName]]} {
        set flop $inst
        break
      }
    }
    if {$flop eq ""} {
      puts "no SDFHx1 flip-flop in $::env(POLARITY_INPUT)"
      exit 1
    }
    $flop swapMaster [$db findMaster SDFLx1_ASAP7_75t_L]
    puts "expect FAIL polarity/edge/[$flop getName]/CLK: SDFLx1_ASAP7_75t_L captures at the falling edge"
    set cell SDFLx1_ASAP7_75t_L
  }
  default {
    puts "unknown POLARITY_DAMAGE $damage, expected inverter, tie or edge"
    exit 1
  }
}

# Every failure of the copy must name this cell
puts "cell $cell"
write_db $::env(POLARITY_OUTPUT)
exit 0
