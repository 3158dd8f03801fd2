# LAYER ADJUSTMENTS
# The stock 0.25 on every layer put nine tenths of the wire on M2 and M3,
# where the cell pins crowd, and detailed routing spent its time there. M4
# to M7 were under a tenth used.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

# LAYER RC
# The platform's values gave 43% more net capacitance than extraction of
# release 1.2's layout, and the estimator adds each pin's M2 stub to the
# route as well, so the clock arrived 47.5 ps later on the global routes
# than at sign-off and hold cells were sized for delays the layout does not
# have. C is fitted per layer on the estimator's own lengths against that
# extraction, and R is the extraction rules' value.
set_layer_rc -layer M2 -resistance 2.97e-02 -capacitance 7.05e-02
set_layer_rc -layer M3 -resistance 3.13e-02 -capacitance 1.588e-01
set_layer_rc -layer M4 -resistance 1.80e-02 -capacitance 1.232e-01
set_layer_rc -layer M5 -resistance 1.90e-02 -capacitance 1.697e-01
set_layer_rc -layer M6 -resistance 1.19e-02 -capacitance 1.372e-01
set_layer_rc -layer M7 -resistance 1.25e-02 -capacitance 2.028e-01
