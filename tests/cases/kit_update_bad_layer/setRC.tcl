set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
