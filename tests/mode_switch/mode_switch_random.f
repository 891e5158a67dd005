// ----------------------------------------------------------------------------
// mode_switch_random.f  Random core_clk_sel changes on the full netlist
// ----------------------------------------------------------------------------
-f tests/mode_switch/mode_switch.f
+random_select
