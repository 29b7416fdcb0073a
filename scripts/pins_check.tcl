# pins placed again on a placed top with the pin script named, which fails on a pin beside a strap
source $::env(PINS_SCRIPT)
read_db $::env(PINS_DATABASE)
place_top_pins {*}[spine_edges]
