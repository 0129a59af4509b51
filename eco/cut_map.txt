# Cut nets of the late change that the patched RTL names at a module port
# and the frozen netlist has only as the data net of a compare point.
# scripts/eco_cones.py --cut-map takes each pair as one cut net; its check
# of the two functions still decides whether the net changed.
# patched net              frozen compare point
# The outcome as the C3 register takes it without the amplification limit
# (qtx_limit reads it)
select.limit.outcome[0]      select.c3_outcome[0]_reg/D
select.limit.outcome[1]      select.c3_outcome[1]_reg/D
select.limit.outcome[2]      select.c3_outcome[2]_reg/D
