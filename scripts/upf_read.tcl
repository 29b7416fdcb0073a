foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}

# the netlist links on LEF masters alone, without liberty
suppress_message ORD 2011
read_verilog $::env(UPF_NETLIST)
link_design ccu_top
set block [ord::get_db_block]

# supply network and power states
# This OpenROAD implements none of these UPF commands, so each call is listed below and not checked.
set unread {}
proc upf_unread {command args} {
  lappend ::unread [concat $command $args]
}
foreach command {upf_version set_design_top create_supply_port create_supply_net connect_supply_net
  create_supply_set associate_supply_set add_port_state create_pst add_pst_state} {
  interp alias {} $command {} upf_unread $command
}

if {![file readable $::env(UPF_FILE)]} {
  error "cannot read $::env(UPF_FILE)"
}
tee -variable messages [list read_upf -file $::env(UPF_FILE)]

# the reader warns, but goes on, on a domain or strategy it can't find
set failures {}
foreach line [split $messages \n] {
  if {[regexp {\[(WARNING|ERROR) } $line]} {
    lappend failures "read_upf: $line"
  }
}

# domain elements
# read_upf keeps an element that names no instance, so each is looked up here.
set domains [$block getPowerDomains]
foreach domain $domains {
  foreach element [$domain getElements] {
    if {$element ne "." && [$block findInst $element] eq "NULL"} {
      lappend failures "domain [$domain getName]: no instance $element"
    }
  }
}

# isolation strategies
# read_upf keeps any signal name and any value, so each is checked here. A strategy placed in the parent
# must also be built from gates on its signal, since the design holds no isolation cell.
set isolations [$block getIsolations]
foreach isolation $isolations {
  set name [$isolation getName]
  set domain [$isolation getPowerDomain]
  set signal [$isolation getIsolationSignal]
  set applies_to [$isolation getAppliesTo]
  set location [$isolation getLocation]
  foreach {value allowed} [list $applies_to {inputs outputs both} [$isolation getClampValue] {0 1} \
      [$isolation getIsolationSense] {high low} $location {self parent fanout}] {
    if {$value ni $allowed} {
      lappend failures "isolation $name: '$value' is not one of $allowed"
    }
  }
  set signal_net [$block findNet $signal]
  if {$signal_net eq "NULL"} {
    lappend failures "isolation $name: no net $signal"
    continue
  }
  if {$location ne "parent" || $applies_to ne "outputs"} {
    continue
  }

  set outputs 0
  set gates {}
  foreach element [$domain getElements] {
    set inst [$block findInst $element]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
      }
      incr outputs
      set pin "$element/[[$iterm getMTerm] getName]"
      if {[llength [$net getBTerms]] > 0} {
        lappend failures "isolation $name: $pin reaches a port of ccu_top directly"
      }
      foreach sink [$net getITerms] {
        if {$sink eq $iterm} {
          continue
        }
        set gate [$sink getInst]
        set on_signal 0
        foreach gate_iterm [$gate getITerms] {
          if {[$gate_iterm getNet] eq $signal_net && $gate_iterm ne $sink} {
            set on_signal 1
          }
        }
        if {!$on_signal} {
          lappend failures "isolation $name: $pin drives [$gate getName], which is not on $signal"
        } else {
          dict incr gates [[$gate getMaster] getName]
        }
      }
    }
  }
  if {$outputs == 0} {
    lappend failures "isolation $name: domain [$domain getName] has no connected output"
  }
  puts "isolation $name: $outputs outputs of [$domain getName], each into gates on $signal ($gates)"
}

if {[llength $domains] == 0 || [llength $isolations] == 0} {
  lappend failures "no power domain or no isolation strategy was read"
}

puts "not read by OpenROAD, [llength $unread] commands:"
foreach command $unread {
  puts "  $command"
}
foreach failure $failures {
  puts "UPF: $failure"
}
if {[llength $failures] > 0} {
  puts "UPF READ FAIL: [llength $failures] problems in $::env(UPF_FILE)"
  exit 1
}
puts "UPF READ PASS: [llength $domains] domains, [llength $isolations] isolation and [llength [$block getLevelShifters]] level-shifter strategies read from $::env(UPF_FILE)"
