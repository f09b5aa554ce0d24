# Cells that placement and repair have added take their supplies from the rules of the grid
global_connect
