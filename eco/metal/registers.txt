# spare flip-flops and the registers of the patched RTL that they hold, by name, for the equivalence proof
spare_13_16 u_cfg_port.mark_limit$_SDFFE_PP0P_
