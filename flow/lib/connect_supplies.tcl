# Supply pins of cells added by the last step
# The flow joins new buffers to VDD and VSS only in its final report, so a
# database written in between would show them unconnected.
global_connect
