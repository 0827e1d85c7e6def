# Idle activity with every clock gate open, which is what a tool assumes for a gated clock that no simulation covers
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set_power_activity -pins [get_pins -of_objects $gate -filter "direction == output"] -activity 2 -duty 0.5
}
