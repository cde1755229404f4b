s/^module helenium_port /module helenium_port_renamed /
