# Partition instances without parameters
# srx_link stays a black box, and the front end writes its default parameter
# onto every instance. OpenSTA reads no parameter on a netlist cell, so it is
# taken off here.
setparam -unset DESKEW_DEPTH t:srx_link
