# Wire capacitance of the routing layers for estimates from global routes, sourced after the
# platform's values. A least-squares fit of the extracted wire capacitance of the closure layout
# against the layer lengths of its global routes (signal nets over 20 um) read M3 at 0.177, M5 at
# 0.179, M6 at 0.203 and M7 at 0.186 fF/um, where the platform estimates 0.154, 0.172, 0.176 and
# 0.147 (runs/closure-rc.rst). The long nets of the credit block run on M6 and M7, and their
# routed capacitance came out up to 60% above the estimate, so the repair at global route met
# paths that missed once routed. These four layers take the fitted values; M2 and M4, which the
# fit reads lower than the platform, keep the platform's, so that no estimate gets smaller.
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.768E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.790E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.029E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.857E-01
