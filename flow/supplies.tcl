# Supply connections

# Connect the supply pins of the buffers that placement and repair added,
# which the flow otherwise leaves open until its final report.
global_connect
