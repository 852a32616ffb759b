# Supplies of the cells added in placement

# Join the buffers and resized cells of placement to the supply nets
global_connect
