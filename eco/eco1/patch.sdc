# The patch is combinational and has no clock
