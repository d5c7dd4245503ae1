set design lbist_engine
set utilization 0.62
set die_height 485.0
set signal_layers Metal2-Metal5
set scan_sync_first {*u_sync.sync_q[0]*}
