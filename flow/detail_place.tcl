# Repair and port buffers came after the power grid: tie their supplies.
global_connect
