# one line per instance: name,master,xmin,ymin,xmax,ymax in database units
read_db $::env(BOXES_DATABASE)
set out [open $::env(BOXES_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  puts $out "[$inst getName],[[$inst getMaster] getName],[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}
close $out
