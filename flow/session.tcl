# wire parasitics for placement estimates
source $platform/setRC.tcl

# Cells the flow never adds. DFFHQx4 has no scan twin, and scan flops and clock gates
# come only from the RTL and the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
