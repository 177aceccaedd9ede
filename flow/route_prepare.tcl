# Over the SRAM columns of the spine only M6 runs horizontally and no pin needs access there, so
# M6 keeps a tenth of its tracks in reserve in place of the platform's quarter. At a quarter the
# wires that cross the columns overflowed M6 by 2,234 tracks.
set_global_routing_layer_adjustment M6 0.10
