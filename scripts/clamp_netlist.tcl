read_db $::env(CLAMP_DATABASE)
set block [ord::get_db_block]
set out $::env(CLAMP_OUT)

# top netlist
write_verilog $out/top.raw.v

# outputs of the partition, which the simulation forces unknown while VDD_SW is off
set master [[ord::get_db] findMaster ccu_bank]
if {$master eq "NULL"} {
  error "no master ccu_bank in $::env(CLAMP_DATABASE)"
}
set widths {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT"} continue
  set name [$mterm getName]
  set index 0
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  if {![dict exists $widths $name] || [dict get $widths $name] <= $index} {
    dict set widths $name [expr {$index + 1}]
  }
}
if {[dict size $widths] == 0} {
  error "ccu_bank has no outputs"
}
set list [open $out/north_outputs.txt w]
dict for {name width} $widths {
  puts $list "$name $width"
}
close $list
puts "ccu_bank outputs: [dict size $widths] ports, [tcl::mathop::+ {*}[dict values $widths]] bits"

# sequential cells, counted apart from the simulation's own list
set sequential 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr sequential
  }
}
puts "sequential cells: $sequential"
