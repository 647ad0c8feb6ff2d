# Settings of laypnr's own that the slice's routing stages read, sourced by the global-route hook
# (ROUTER_SETTINGS_TCL); the database keeps them for the later stages.
#
# laypnr's repair buffers nets that run into or over hardened blocks against crosstalk
# (RSZ-9972), which neither the specification nor the sign-off (OpenSTA, no coupling) asks for.
# At the slice's global route it took 40,000 to 43,000 buffers in 29,000 to 35,000 nets, and
# repair_timing then removed half of them again; with the cures off, repair_design inserted 58.
set_signoff_parts -noise_cures 0
#
# The routed repair left out0_ready and out7_ready each driving a logic gate beside their input
# buffers, which the sign-off's port-buffer item fails. With -keep_port_buffers 1 every port keeps
# a buffer of its own, alone behind an input, at its pin.
set_opt_config -keep_port_buffers 1
