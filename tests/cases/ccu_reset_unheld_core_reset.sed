s/assign core_active_ring = scan_mode ? rst_n : core_release_ring_held;/assign core_active_ring = scan_mode ? rst_n : core_release_ring;/
/request withdrawn in any state/,/^      end$/d
