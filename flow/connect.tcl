# Cells added by repair join the supply nets.
global_connect
