s/-isolation_signal north_pass/-isolation_signal scan_mode/
