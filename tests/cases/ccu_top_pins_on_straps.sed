/place_pins -hor_layers/a\
  foreach swire [[$block findNet VDD] getSWires] {\
    foreach box [$swire getWires] {\
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin]} {\
        set strap_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]\
      }\
    }\
  }\
  place_pin -pin_name {s_axis_tdata[0]} -layer M6 -location [list 0.1 $strap_y] -pin_size {0.2 0.064} -force_to_die_boundary
