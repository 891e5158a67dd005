// ----------------------------------------------------------------------------
// mode_switch_short_phase.f  ref_fast at 8.6 ns, phases of 4.30 ns
// ----------------------------------------------------------------------------
+ref_fast_period_ps=8600
