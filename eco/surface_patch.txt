# values, from register outputs (Q) by instance name
value op0 = u_ring_node.words[12]
value op1 = u_ring_node.words[13]
value op2 = u_ring_node.words[14]
value op3 = u_ring_node.words[15]
value arriving_op0 = u_ring_node.words[28]
value arriving_op1 = u_ring_node.words[29]
value register0 = u_ring_node.words[0]
value register1 = u_ring_node.words[1]
value register2 = u_ring_node.words[2]
value apply = u_config_registers.u_request_synchronizer.q & ~u_config_registers.acknowledge & (u_address_generator.hit_idle & u_fill_sequencer.fill_idle | ~u_core_reset_synchronizer.q & ~u_address_generator.req_ready)
value register_meta = register0 & register1 & ~register2
value write_before = apply & ~(~op3 & ~op2 & op1 & ~op0)
value drop_before = (register_meta | ~register0 & ~register1) & write_before & u_config_reset_synchronizer.q

# new gates on spare cells
# operation 1 exactly, for the write strobe, as its complement: the strobe's driver is an OR of ~apply and the
# decode
gate surface_write_high AOI221 A1=op3 A2=op3 B1=op2 B2=op2 C=op1
gate surface_write_other OAI22 A1=surface_write_high A2=surface_write_high B1=op0 B2=op0
# apply with operation 1 or 3, the only operations that drop, as its complement
# apply, the core clock's worst path here, passes one spare only, and the decode waits for it there.
gate surface_drop_ops AOI221 A1=op3 A2=op3 B1=op2 B2=op2 C=~op0
gate surface_drop_other NAND2 A=surface_drop_ops B=apply
# an operation 3 drops whatever the register number
gate surface_drop_register AO22 A1=~op1 A2=~register_meta B1=~op1 B2=~register_meta

# rewires: every cell that drives the first value, its pin on the second value moved to the third
# The ring node's handshake decode takes operation 3 once the pair of low operation bits is ORed, not XORed.
rewire arriving_op0 ^ arriving_op1 : ~arriving_op0 -> arriving_op1
# The write strobe keeps its driver and its input from apply, which sets the core clock's worst path through it.
rewire ~write_before : ~op3 & ~op2 & op1 & ~op0 -> surface_write_other
rewire drop_before : ~write_before -> surface_drop_other
rewire drop_before : ~register_meta -> surface_drop_register
