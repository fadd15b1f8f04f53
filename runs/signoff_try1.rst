First partial sign-off of the routed block
==========================================

The routed DEF of the run in ``routing.rst`` and its GDS were judged by the sign-off command with the
checks slack, electrical, clocks, placement and routing. The GDS merges the cells' GDS from the platform
with the routed DEF, through the platform's layer map, and keeps the register files as empty cells, which
sign-off takes as black boxes.

Results
-------

=========== ======= ===================================================================
Check       Result  Note
=========== ======= ===================================================================
placement   pass    4 of 4
routing     pass    6 of 6, no router marker
slack       pass    36 of 36, both modes at SS, TT and FF
electrical  fail    port_buffers: 26 input ports meet logic with no buffer between
=========== ======= ===================================================================

The 26 ports (``fetch_valid``, ``redirect_valid``, ``retire_valid``, ``ring_in_data[1]`` and others) are
those whose register has an enable or a ready term in front of it, so the port drives a gate. Every other
input reached a hold buffer or a register first.

Fix
---

The clock step now puts a buffer behind every input port before the tree, and tells the repairs to keep
them. That cost 824 buffers and saved 722 hold buffers at the tree, and the block routed clean again:

============================ ========= =========
Figure                       Before    After
============================ ========= =========
input port buffers           0         824
hold buffers                 3,695     2,751
placed cells                 24,399    24,128
SS setup WNS, ps             +26.5     +65.0
FF hold WNS, ps              +10.5     +11.5
router markers               0         0
============================ ========= =========

The layout with the port buffers has not been judged by sign-off yet.
