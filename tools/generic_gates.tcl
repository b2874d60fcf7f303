# Generic gates of the RTL

foreach lib $::env(LIBS) {
    read_liberty $lib
}
set_thread_count $::env(THREADS)

# Keep every register under its own name
# The checker pairs registers by name or behaviour, and the names of the RTL
# make that quick.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set boxes {}
foreach box $::env(BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $::env(LEVEL) {*}$boxes {*}$::env(RTL_FILES)
remove_ports scan_out

# Write the first stage in generic gates, before they are optimised
synthesize -provable -dump blast=$::env(GATES_FILE) -stop_after blast
