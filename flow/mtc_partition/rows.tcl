# Partition rows

# Keep cells clear of the macros
# The halo leaves each pin edge a channel for pin access and the
# macro grid's vias.
cut_rows -halo_width_x 10 -halo_width_y 10
