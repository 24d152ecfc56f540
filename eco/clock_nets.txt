# Nets routed again beside the patch's own, one a line. The clock net below detoured over an SRAM's top
# edge in release 1.2 (79.6 um, 58.7 ps of clock slew at TT), since the global router found the M6 rows
# across the SRAM full; routed alone with every other wire held it takes a free M6 track (runs/clock_detour.rst).
clock_gate_62_clone_4_clock
