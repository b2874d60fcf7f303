# Wire estimates after placement

# Estimate wires as the routed levels extract them
# The layer figures of the technology LEF come to about 0.08 fF/um, half of
# what routed wires extract to with the kit's rules: 0.17 fF/um over all of
# the engine's nets, and 0.16 fF/um and 0.93 ohm/um over the top's nets
# longer than 300 um. Estimates that low let repair leave weak drivers on long
# nets, which then miss setup by up to 0.5 ns once routed.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_layer_rc -layer $layer -capacitance 0.16e-3
}
set_wire_rc -signal -resistance 0.93e-3 -capacitance 0.16e-3
set_wire_rc -clock -resistance 0.93e-3 -capacitance 0.16e-3
