# Procedures shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]

set design_top $::env(DESIGN_TOP)
set build $::env(BUILD)
set platform_dir $::env(PLATFORM_DIR)

# Slow and fast corners in every session; the kit's SRAMs have one typical view, read at both
proc read_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Scan flops are barred from synthesis only; repair may size them
proc layout_dont_use {} {
  set cells {}
  foreach pattern $::env(DONT_USE) {
    if {![string match "SDF*" $pattern]} {
      lappend cells $pattern
    }
  }
  return $cells
}

# Wire values of the kit, with the clock nets on M5. The kit gives M8 and M9 no resistance, which
# stops the power grid analysis, so they get the extraction rules' values.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  set_wire_values
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints
  set_dont_use [layout_dont_use]
}

proc save_stage {odb {def ""}} {
  file mkdir [file dirname $odb]
  write_db $odb
  if {$def ne ""} {
    write_def $def
  }
}

# Instances of a master, by name pattern of the master
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Instances of a list whose names match a pattern
proc named {insts pattern} {
  set found {}
  foreach inst $insts {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# A cell with one input and one output: a buffer or an inverter
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

# The instance pin that drives a net, or an empty string where a port drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A scan chain must not end on the first stage of a synchronizer, which would then face a scan output
proc ends_on_synchronizer {inst} {
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Worst and total negative slack of each clock's endpoints: register and macro data pins, and the
# output ports timed against that clock. The worst slack is printed as found, positive too.
proc timing_summary {file} {
  set out [open $file w]
  puts $out [format "%-8s %10s %12s %8s %10s %12s %8s" clock setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -data_pins]
    foreach port [all_outputs] {
      foreach domain [get_property $port clock_domains] {
        if {[get_name $domain] eq $name} {
          lappend pins $port
        }
      }
    }
    set figures {}
    foreach kind {max min} {
      set worst ""
      set total 0.0
      set failing 0
      foreach pin $pins {
        set slack [get_property $pin slack_$kind]
        if {$slack eq "" || $slack eq "INF" || ![string is double -strict $slack]} {
          continue
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      lappend figures [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [format %.1f $total] $failing
    }
    puts $out [format "%-8s %10s %12s %8s %10s %12s %8s" $name {*}$figures]
  }
  close $out
}
