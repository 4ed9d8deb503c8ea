# CONTROL.MARK_LIMIT on spare cluster 13, beside the register port's core side
# and the merge's pass-limit register; nets of the ECO revision by their names there

# register: the cluster's scan flip-flop on the enable register's leaf
net mark_limit_n
net mark_limit
net mark_limit_write
net mark_limit_hold
net mark_limit_next
connect spare_13_16 CLK clknet_leaf_59_clk
connect spare_13_16 D mark_limit_next
connect spare_13_16 QN mark_limit_n
connect spare_13_0 A mark_limit_n
connect spare_13_0 Y mark_limit

# next state: !reset & (write ? access_data[1] : mark_limit), with the enable
# register's own write decode (_045829_ and its complement _045827_) and
# !reset (net3980)
connect spare_13_8 A _045829_
connect spare_13_8 B _024228_
connect spare_13_8 Y mark_limit_write
connect spare_13_10 A1 _045827_
connect spare_13_10 A2 mark_limit
connect spare_13_10 B mark_limit_write
connect spare_13_10 Y mark_limit_hold
connect spare_13_11 A1 mark_limit_hold
connect spare_13_11 A2 mark_limit_hold
connect spare_13_11 B net3980
connect spare_13_11 Y mark_limit_next

# read back: read_data[1] is also set by a served read of CONTROL (_024583_
# is a served read, _024595_ an address other than CONTROL)
net mark_limit_read_n
net mark_limit_read
net read_data_1_next
connect spare_13_3 A _024583_
connect spare_13_3 B mark_limit
connect spare_13_3 Y mark_limit_read_n
connect spare_13_6 A mark_limit_read_n
connect spare_13_6 B _024595_
connect spare_13_6 Y mark_limit_read
connect spare_13_9 A _024642_
connect spare_13_9 B mark_limit_read
connect spare_13_9 Y read_data_1_next
connect u_cfg_port.read_data[1]$_SDFFE_PP0P_ D read_data_1_next

# meta bit 31 into the egress: the buffer rebuffer4690 feeds exactly the egress
# slots and the bypass, while _020522_ (done_meta[31]) also feeds the context store
net pass_limit_flag
net finish_meta_31
connect spare_13_1 A _014148_
connect spare_13_1 Y pass_limit_flag
connect spare_13_12 A1 mark_limit
connect spare_13_12 A2 pass_limit_flag
connect spare_13_12 B1 mark_limit_n
connect spare_13_12 B2 _020522_
connect spare_13_12 Y finish_meta_31
connect rebuffer4690 A finish_meta_31

# scan: into the enable register's chain, ahead of u_dispatch.access_outstanding,
# all three on the same leaf
connect spare_13_16 SI _014147_
connect spare_13_16 SE net4119
connect u_dispatch.access_outstanding$_SDFFE_PP0P_ SI mark_limit_n
