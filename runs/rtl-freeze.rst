RTL freeze
==========

The RTL is frozen at commit ``0248209``, the last commit that changed
``rtl/``. The first full pass (runs ``route-1`` and ``signoff-1``) and the
netlist checks run before routing (``netlist-checks.rst``) called for no
further change to the RTL. Their misses were in the layout, the flow's
synthesis script and the sign-off configuration, and are handled there. From
this point a change to ``rtl/`` cites the report, review finding or failing
test that calls for it, and CI runs ``coverage`` with the bench and mutants.

The outline is derived from the synthesized area with scan at 52%
utilization, counting macros, cells and taps over the core, as the block
specification (section 13.1, Outline) gives it. The design was rebuilt on it
(run ``place-3``, with the flow's synthesis of this session).

================================  ====================================
Figure                            Value
================================  ====================================
Die                               255.0 um x 209.0 um
Die area                          53,295 um2
Aspect ratio                      1.22 (at most 1.3)
Core                              250.668 um x 203.040 um, margin 2.16 um
Macros                            11,597.0 um2 (17 instances)
Standard cells at placement       14,617.1 um2 (93,514 instances)
Tap cells                         259.0 um2 (8,883 instances)
Utilization at placement          52.01% (target 52% +- 2)
================================  ====================================

The figures are from ``make outline-check`` on the placed database of run
``place-3``.
