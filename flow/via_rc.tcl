# resistance for extraction and the drop analysis
# The technology LEF gives vias, M8 and M9 no resistance. The platform's RC
# sets V1 to V8 in each flow session, and this adds V9, M8 and M9, so that
# every session that extracts or analyses the grid sees the same values.
foreach {layers resistance} {{V1 V2 V3} 1.72e-2 {V4 V5} 1.18e-2 {V6 V7} 8.2e-3 {V8 V9} 6.3e-3} {
  foreach layer $layers {
    set_layer_rc -via $layer -resistance $resistance
  }
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
