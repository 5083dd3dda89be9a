source $::env(PLATFORM_DIR)/setRC.tcl

# medians of the sixth run's extraction over nets of 30 um and more on one layer. M6 came out 37% more
# resistive and 13% more capacitive than the platform's figure, and three long M6 nets on BUFx2 drivers
# passed the flow's slew repair at 250 ps and reached 340 ps at sign-off
set_layer_rc -layer M5 -resistance 2.23E-02 -capacitance 1.54E-01
set_layer_rc -layer M6 -resistance 1.63E-02 -capacitance 1.99E-01
set_layer_rc -layer M7 -resistance 1.53E-02 -capacitance 1.81E-01

# the platform prices clock wires at 51 ohm/um, while the tree runs on M5 at 22
set_wire_rc -clock -layer M5
