Slice power grid: strap ends over the SRAM rails
================================================

The first power grid of the slice, on a trial netlist with the same four SRAMs, left two M5
straps half over the ends of SRAM rails, where no via fits. pdngen warned 219 times::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (33.2920, 70.1280) - (33.3000, 70.2240) on VSS

The grid still connected (PSM-0040 on both nets), but those two straps fed none of the rails
they crossed. The M5 pairs now start 1.0 um from the core's west edge at a 5.4 um pitch, and
the floorplan widens the logic channel in 0.216 um steps until no SRAM rail end lies under a
strap. On the real slice the channel came out at 17.06 um.

=====================  ==============  ===========
Run                    PDN-0110        PSM-0040
=====================  ==============  ===========
trial, stock offset    219             VDD and VSS
slice, own offset      0               VDD and VSS
=====================  ==============  ===========

Static IR drop was not analysed at this stage.
