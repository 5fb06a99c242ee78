# LAYER RC OF THE TOP'S ESTIMATES
# The kit's RC prices M6 and M7 at 11.9 and 12.5 ohm/um, and the top's extracted wires read
# 16.9 ohm/um there, vias included (run top-19, specification, Port wires and repeaters). Placement,
# the global route and the ECO repaired against the lighter figure, and the routed top of run top-21
# lost 75 ps on its long wires after the ECO had met -66.4 ps on its estimate. The top's
# estimates take the extracted R and C per um of the stages that ran on each pair of layers (M4 and
# M5, M6 and M7); M2 and M3 keep the kit's, which is heavier than the extraction on M2. The clock's
# estimate follows M5 again. Only the top reads this: the partition's flow keeps the kit's RC.
foreach layer {M4 M5} {
  set_layer_rc -layer $layer -resistance 2.28E-02 -capacitance 1.95E-01
}
foreach layer {M6 M7} {
  set_layer_rc -layer $layer -resistance 1.69E-02 -capacitance 2.02E-01
}
set_wire_rc -clock -layer M5
