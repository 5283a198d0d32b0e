# A patch that sends ~apply to the far corner of the die and back through two spare inverters before the write
# strobe's driver (an OR2 of ~apply and the decode), for the timing check of the release 2.1 patch to stop on.
surface_net surface_detour_out
surface_net surface_detour_back
surface_connect {spare_0_inv_0} A {net2499}
surface_connect {spare_0_inv_0} Y {surface_detour_out}
surface_connect {spare_0_inv_1} A {surface_detour_out}
surface_connect {spare_0_inv_1} Y {surface_detour_back}
surface_connect {_081390_} A {surface_detour_back}
