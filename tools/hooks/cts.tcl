# Clock tree settings for laypnr

set_opt_config -keep_reset_gates 1

# keep the port buffers
# Sign-off wants a buffer at every port, and repair would take out those that gain no time.
set_opt_config -keep_port_buffers 1

# price speed higher than area
# Repair otherwise stops a few picoseconds short wherever closing costs area, and the core has room.
set_opt_config -area_per_period 10

# work harder on setup repair
# The clock is met within a few picoseconds, where the extra rounds of high effort pay.
set_effort high
