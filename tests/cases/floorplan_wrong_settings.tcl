source flow/beam_channel/settings.tcl

# deliberately wrong: the check must reject each of these
set pulse_buffer_orient R0
set max_signal_layer TopMetal1
set scan_chains [lrange $scan_chains 0 1]
