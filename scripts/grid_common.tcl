# =============================================================================
# grid_common.tcl           kit figures and loads for the grid reports
# =============================================================================

set supply_v  1.08
set failures  0

set failure_messages {}

proc fail {message} {
  global failures failure_messages
  incr failures
  lappend failure_messages $message
  puts "FAIL $message"
}

# The report generator lists every failure of a session, from this file.
proc write_failures {out_dir} {
  global failure_messages
  set handle [open $out_dir/failures.txt w]
  foreach message $failure_messages { puts $handle $message }
  close $handle
}

# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

# odb keeps no DC current limits, so the limits, sheet resistances and cut
# resistances are all read from the LEF text.
proc read_grid_lef {} {
  global tech_lef dc_limit sheet_ohms cut_ohms
  set handle [open $tech_lef]
  set layer ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set type ""
    } elseif {$layer eq ""} {
      continue
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)} $line -> type]} {
    } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)} $line -> value]} {
      set dc_limit($layer) $value
    } elseif {$type eq "ROUTING" && [regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.]+)\s*;} $line -> ohms]} {
      set sheet_ohms($layer) $ohms
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set cut_ohms($layer) $ohms
    }
  }
  close $handle
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![info exists dc_limit($layer)] || ![info exists sheet_ohms($layer)]} {
      error "no DCCURRENTDENSITY or RPERSQ for $layer in $tech_lef"
    }
  }
  foreach layer {Via1 Via2 Via3 Via4 TopVia1} {
    if {![info exists dc_limit($layer)] || ![info exists cut_ohms($layer)]} {
      error "no DCCURRENTDENSITY or RESISTANCE for $layer in $tech_lef"
    }
  }
}

# The grid solver takes a layer's resistance from set_layer_rc before the
# database, and set_layer_rc also writes the database. The platform's values
# are fitted to signal-wire timing (Metal1 at ten times the kit's sheet
# resistance, cuts at a tenth), and every flow database from placement on
# carries them, so the kit's values are set over them.
proc kit_resistance {} {
  global sheet_ohms cut_ohms
  set tech [ord::get_db_tech]
  # Without Liberty the command units are SI.
  set_cmd_units -resistance kOhm -distance um
  foreach {layer ohms} [array get sheet_ohms] {
    set width [um [[$tech findLayer $layer] getWidth]]
    set_layer_rc -layer $layer -resistance [expr {$ohms / $width / 1e3}]
  }
  foreach {layer ohms} [array get cut_ohms] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1e3}]
  }
  foreach {layer ohms} [concat [array get sheet_ohms] [array get cut_ohms]] {
    set value [[$tech findLayer $layer] getResistance]
    if {abs($value - $ohms) > 1e-3 * $ohms} {
      error "$layer resistance reads $value, not the LEF's $ohms"
    }
  }
  puts "grid resistances of the technology LEF"
}

# -----------------------------------------------------------------------------
# Loads
# -----------------------------------------------------------------------------

# Instance power of one load, from the file of grid_power.tcl. The grid
# session reads no Liberty, because the solver adds the timer's own power
# of every Liberty cell to the power set here, which counted each load twice.
proc read_powers {power_file} {
  set block [ord::get_db_block]
  set handle [open $power_file]
  set powers [dict create]
  set result [dict create file $power_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^# (power_w .*)$} $line -> fields]} {
      foreach {key value} $fields { dict set result $key $value }
    } elseif {[regexp {^# (\S+) (.*)$} $line -> key value]} {
      dict set result $key $value
    } else {
      lassign [split $line \t] name power
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        dict set powers $inst $power
      } elseif {$name ni $::left_out} {
        error "$power_file names $name, which the database does not hold"
      }
    }
  }
  close $handle
  if {![dict exists $result power_w] || [dict size $powers] == 0} { error "$power_file holds no instance power" }
  dict set result powers $powers
  return $result
}

proc apply_powers {powers scale} {
  dict for {inst power} $powers {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$scale * $power}]
  }
  ::psm::clear_solvers
}

# The grid sessions read the LEFs alone, for the reason above.
proc read_grid_db {odb_file} {
  global tech_lef cell_lef sram_lef
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_db $odb_file
  if {[llength [get_libs -quiet *]]} { error "a Liberty library is loaded in the grid session" }
}

# -----------------------------------------------------------------------------
# Grid connectivity
# -----------------------------------------------------------------------------

# Cells that the grid does not reach stop the solver. They are reported as a
# failure and taken out of this session only, so that the rest of the grid
# still gets its figures.
set left_out {}

proc drop_unconnected {out_dir} {
  global left_out
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set report $out_dir/connectivity_$net_name.rpt
    if {![catch {check_power_grid -net $net_name -error_file $report}]} continue
    set handle [open $report]
    set text [read $handle]
    close $handle
    set names [lsort -unique [lmap {all name} [regexp -all -inline {srcs: inst:(\S+)} $text] { set name }]]
    set shapes [regexp -all {Unconnected shape} $text]
    fail "$net_name: [llength $names] cells and $shapes shapes are not connected to the grid ($report)"
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend left_out $name
        odb::dbInst_destroy $inst
      }
    }
  }
  ::psm::clear_solvers
  if {[llength $left_out]} {
    puts "[llength $left_out] unconnected cells are left out of the figures below: [lrange $left_out 0 4]"
  }
}
