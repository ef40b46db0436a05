# Cells that repair added join the supply nets before legalization.
global_connect
