Runs
====

Every run that decided something is listed below. Slack is setup at the SS
corner in mode ``func`` from the flow's own timer, with ideal clocks and
placement parasitics, so it is not a sign-off figure; from the tree on the
clocks are propagated. Hold is the worst hold slack at the FF corner, from a
session with the fast corner alone for ``cts-3``. The RTL commit is given;
runs from ``cts-1`` on used the flow of commit ``049fa76`` or the stage
scripts that led to it. Area is the design area of the stage's database
(macros, cells and taps). DRC is the detailed router's final marker count. The
slack of ``route-1`` is from the flow's own extraction, not from sign-off.
``signoff-1`` gives the sign-off run's worst setup at SS and worst hold over
both modes and all corners. The ECO runs give the flow's timer on the
sign-off parasitics of ``route-1`` after repair and before their own
routing, which neither finished. From ``place-3`` on, synthesis keeps the
array register names and the repairs of the ECO round run before detailed
routing (flow of commit ``6d47444``). The setup slack of ``grt-2`` is on
global-route parasitics with a 30 ps repair margin, and its hold is that of
the repair before global routing, in a session with both corners loaded and
paths of ``axi_clk`` left out. From ``place-4`` on (RTL ``298d059``, flow of
commit ``402ef71``), the hold of ``grt-3`` is the last of its one-corner
sessions before global routing (mode ``func`` at FF, each mode and corner
alone at least +19.9 ps). Run ``eco-3`` (flow of commit ``3617513``) gives
the flow's timer on the sign-off extraction of ``route-3`` after its
sessions: setup after the fix session at SS, hold the last value of every
session (+10.0 ps, the margin); its detailed routing stopped three times on
a pin without access point. Run ``eco-4`` (flow of commit ``d3bbe53``)
routed the placement of ``eco-3`` again as a whole; its slack and hold are
those of the ``eco-3`` sessions, its area that of ``signoff-4``. Runs
``place-5`` to ``route-4`` (flow of commits ``a6f82f4`` to ``1e6d6f8``,
``closure.rst`` section 11) started from an empty build folder; the hold of
``grt-4`` is the last of its second one-corner hold sessions (each at least
+19.8 ps), and its setup that after the repair on the final global route. Runs
``place-7`` to ``route-6`` (``closure.rst`` section 13) started from an
empty build folder on ``7249841`` and ran from the tree on at ``22d09f8``;
``place-7`` was made by the first commit, whose placement inputs the
second does not change.
Runs ``place-8`` to ``route-7`` (``closure.rst`` section 14) are one
``make signoff`` from an empty build folder on ``29d2644``; the hold of
``grt-7`` is the last of its second one-corner hold sessions, which timed
the global route's guides (each at least +19.5 ps).
Run ``holdcorr-1`` (``closure.rst`` section 15) is a reading of the
databases of ``route-7`` with the hold-correlation target at the commit of
that section; its hold is the least FF hold slack in mode ``func`` on the
routed layout with the extraction of ``signoff-8``.
Run ``route-8`` (``closure.rst`` section 16) was one ``make signoff`` from
an empty build folder on ``a1b8b69``, stopped in its final global route;
its hold is the last of its second one-corner hold sessions. Runs
``det-a`` and ``det-b`` repeat its placement up to the first legalisation;
runs ``grtkeep-7`` and ``grtkeep-8`` are the trial of a final step that
keeps the hold sessions' guides, on the held databases of ``route-7`` and
``route-8``, with setup from the flow's timer after the clock-leaf split,
both corners loaded (its hold there, -131.8 ps in both, is of a session
with both corners loaded and was not read further).
Runs ``grt15-7``, ``grt15-8``, ``grt30-7`` and ``grt30-8`` run the final
global route alone with 15 iterations, and the whole final step with 30,
on the same held databases (probe copies of ``flow/grt.tcl``, 7 or 8
threads); overflow is the router's final count.
Runs ``grtm6-8`` and ``finalhold-8`` (``closure.rst`` section 17) ran the
final step of commit ``e659b2f`` and its last hold sessions on the held
database of ``route-8`` (3 threads); the hold of ``finalhold-8`` is its
last session's (mode ``func`` at FF). Runs ``place-9`` to ``route-9`` are
one ``make signoff`` from an empty build folder on ``e659b2f``; the setup
of ``grt-8`` is on the final global route's guides, its hold that of the
last of the one-corner sessions after that route (each at least
+19.8 ps), and its area that of the final route before those sessions.
Run ``ssread-9`` times the two sign-off misses of ``signoff-10`` with the
flow's timer at SS alone on the guides of ``route-9`` and on its routed
database with the extraction of ``signoff-10``; its figures are those of
the extraction. Run ``holdcorr-2`` is the hold-correlation reading of
``route-9`` (commit ``e659b2f``); its hold is the least FF hold slack in
mode ``func`` on the routed layout. Run ``netcap-9`` compares the wire
capacitance of every net on the guides and in the extraction of
``route-9``. Run ``eco-9`` is the ECO round's sessions run by hand on
the routed layout of ``route-9`` with the extraction of ``signoff-10``:
its fix session crashed, and its slack and hold are the flow's timer
after the four hold sessions, before any routing. Run ``ssmargin-9``
(``closure.rst`` section 18) is the ``func`` SS hold session of commit
``901a9ce`` run by hand twice on ``route-9``'s final global route; its
slack is setup on the guides after the second run, and its hold is at SS. Run
``route-10`` (``make signoff`` of ``901a9ce``) was ended with its machine
before its verdict was read, and none of its figures is used. Runs
``place-11``, ``cts-12``, ``grt-10`` and ``route-11`` are the stages of
one ``make signoff`` of ``0d8c1fa`` (the flow of ``901a9ce``) from a
clean checkout, on a new machine; the hold of ``grt-10`` is that of the
last session on the final guides (mode ``func`` at FF). ``signoff-11``
is its sign-off run, which passed. Runs ``place-12``, ``cts-13``,
``grt-11`` and ``route-12`` are the stages of ``make grt`` and ``make
signoff`` from one clean checkout of ``48abde2`` (RTL ``51d0831``, the
flow of ``901a9ce``); the hold of ``cts-13`` is what the tree's session
left at FF, and the slack of ``grt-11`` is that of the ``axil_phase``
output on the final guides (+45.2 ps inside the block). ``signoff-12`` is
its sign-off run, which failed on port skew alone. Run ``eco-12`` timed
sets of clock buffers with SLVT cells on that layout and its extraction,
and its figures are those of the kept set. ``signoff-13`` judges the
layout of ``make ecoclk`` (commit ``d65e4f7``) on ``route-12``.
Runs ``eco-13`` and ``eco-14`` (``closure.rst`` section 20) are the clock
ECO stage that chooses its own list, on the layout of ``route-12`` with
hold floors of 10 ps and 5 ps; their slack and hold are the flow's timer at
SS and FF on the last list timed. ``signoff-14`` judges the layout of
``eco-14``.
Runs ``gcd-stock`` and ``gcd-keepout`` (``closure.rst`` section 21) are
the platform's ``gcd`` design routed by the platform's flow on 2 threads,
without and with the short-edge keep-outs; their DRC is the count of the
own deck's markers. Runs ``place-13``, ``cts-14``, ``grt-12`` and
``route-13`` are the stages of ``make grt`` and ``make signoff`` from one
clean checkout of ``1cc568f``; ``route-13`` was killed in detailed
routing. ``route-14`` is detailed routing on the stages of ``grt-12`` with
the keep-outs of ``427ca15``, at 10 threads; it was cut off in iteration 1
when the machine was shut down, and its build folder was lost. Runs
``place-14``, ``cts-15``, ``grt-13`` and ``route-15`` are ``make grt
THREADS=12`` and then ``make signoff THREADS=10 SIGNOFF_ARGS=--record``
from one clean checkout of ``6a17e41`` with an empty build folder;
``eco-15`` is the clock ECO stage of that ``make signoff`` and
``signoff-15`` its sign-off run. ``drc-1`` is ``signoff run
signoff/mrp.toml --only drc --seed 8`` on the layout of ``eco-15``, whose
windows hold the clock pin; the DRC of ``signoff-15`` and ``drc-1`` counts
the markers outside the rules that stock blocks break, the own deck's
included. Hold of ``grt-13`` is the worst of its last four hold sessions.

=====================  ==========  =========  ========  ========  =====  ========  =======  ========  =========================================
Run                    Commit      Stage      WNS ps    TNS ps    Hold   Overflow  DRC      Area um2  Record
=====================  ==========  =========  ========  ========  =====  ========  =======  ========  =========================================
``synth-l4``           1c9cba3     synthesis  n/a       n/a       n/a    n/a       n/a      24,860    ``first-synthesis.rst``
``mutants-1``          1c9cba3     bench      n/a       n/a       n/a    n/a       n/a      n/a       ``yosys-reading.rst``
``place-trial``        1c9cba3     global     -1,530    n/a       n/a    n/a       n/a      n/a       ``outline-and-timing.rst``
``outline-255x209``    see record  placed     -4.4      -8.4      n/a    n/a       n/a      26,513    ``outline-and-timing.rst``
``global-l3``          20ca490     global     -595      n/a       n/a    n/a       n/a      n/a       ``outline-and-timing.rst``
``place-l3``           20ca490     placed     +6.1      0         n/a    n/a       n/a      26,502    ``outline-and-timing.rst``
``place-2``            0248209     placed     +6.5      0         n/a    n/a       n/a      26,501    ``own-checks.rst``
``cts-1``              20ca490     tree       -412      n/a       n/a    n/a       n/a      n/a       ``clock-tree.rst``
``cts-2``              20ca490     tree       -31       n/a       -159   n/a       n/a      n/a       ``clock-tree.rst``
``cts-3``              0248209     tree       +5.0      0         +4.8   n/a       n/a      27,421    ``clock-tree.rst``
``grt-1``              0248209     global rt  +0.1      0         +4.7   none      n/a      28,227    ``routing.rst``
``route-1``            0248209     routed     -29.6     -29.6     n/a    none      0        28,227    ``routing.rst``
``signoff-1``          0248209     sign-off   -42.7     -345.7    -90.6  n/a       n/a      n/a       ``signoff.rst``
``eco-1``              0248209     ECO        +10.1     0         +8.0   none      stopped  n/a       ``routing.rst``
``eco-2``              0248209     ECO grt    +10.1     0         +8.0   none      stopped  n/a       ``routing.rst``
``place-3``            0248209     placed     +5.0      0         n/a    n/a       n/a      26,473    ``rtl-freeze.rst``
``cts-4``              0248209     tree       +0.1      0         +4.8   n/a       n/a      27,397    ``clock-tree.rst``
``grt-2``              0248209     global rt  +30.8     0         +7.5   none      n/a      28,407    ``routing.rst``
``route-2``            0248209     routed     +5.0      0         n/a    none      0        28,407    ``routing.rst``
``place-4``            298d059     placed     +10.3     0         n/a    n/a       n/a      26,528    ``closure.rst``
``cts-5``              298d059     tree       +0.1      0         +3.8   n/a       n/a      27,333    ``clock-tree.rst``
``grt-3``              298d059     global rt  +3.3      0         +20.0  none      n/a      29,970    ``closure.rst``
``route-3``            298d059     routed     n/a       n/a       n/a    none      0        29,970    ``closure.rst``
``signoff-3``          298d059     sign-off   +12.8     0         -84.4  n/a       n/a      n/a       ``signoff.rst``
``eco-3``              298d059     ECO        +26.9     0         +10.0  n/a       stopped  n/a       ``closure.rst``
``eco-4``              298d059     ECO        +26.9     0         +10.0  none      0        29,993    ``closure.rst``
``signoff-4``          298d059     sign-off   +2.8      0         -54.7  n/a       n/a      n/a       ``signoff.rst``
``place-5``            298d059     placed     +10.3     0         n/a    n/a       n/a      26,528    ``closure.rst``
``cts-6``              298d059     tree       -5.2      -5.2      +3.8   n/a       n/a      27,341    ``closure.rst``
``grt-4``              298d059     global rt  +14.0     0         +19.8  none      n/a      30,043    ``closure.rst``
``route-4``            298d059     routed     n/a       n/a       n/a    none      0        30,043    ``closure.rst``
``signoff-5``          298d059     sign-off   +4.5      0         -45.9  n/a       n/a      n/a       ``signoff.rst``
``bench-2``            7d065f3     bench      n/a       n/a       n/a    n/a       n/a      n/a       ``signoff.rst``
``gatesim-1``          7d065f3     gatesim    n/a       n/a       n/a    n/a       n/a      n/a       ``signoff.rst``
``place-6``            7d065f3     placed     +10.3     0         n/a    n/a       n/a      26,528    ``closure.rst``
``cts-7``              7d065f3     tree       +0.1      0         +4.6   n/a       n/a      27,401    ``closure.rst``
``grt-5``              7d065f3     global rt  -14.3     -14.3     +20.0  none      n/a      30,169    ``closure.rst``
``route-5``            7d065f3     routed     n/a       n/a       n/a    none      0        30,169    ``closure.rst``
``signoff-6``          7d065f3     sign-off   -37.4     -37.4     -65.7  n/a       n/a      n/a       ``signoff.rst``
``place-7``            7249841     placed     +10.3     0         n/a    n/a       n/a      26,528    ``closure.rst``
``cts-8``              22d09f8     tree       +0.1      0         +4.6   n/a       n/a      27,401    ``closure.rst``
``grt-6``              22d09f8     global rt  -47.0     -47.0     +20.0  none      n/a      30,131    ``closure.rst``
``route-6``            22d09f8     routed     n/a       n/a       n/a    none      0        30,131    ``closure.rst``
``signoff-7``          22d09f8     sign-off   -62.4     -62.4     -12.4  n/a       n/a      n/a       ``signoff.rst``
``place-8``            29d2644     placed     +10.3     0         n/a    n/a       n/a      26,528    ``closure.rst``
``cts-9``              29d2644     tree       +0.1      0         +4.6   n/a       n/a      27,403    ``closure.rst``
``grt-7``              29d2644     global rt  +30.0     0         +20.0  none      n/a      30,204    ``closure.rst``
``route-7``            29d2644     routed     n/a       n/a       n/a    none      0        30,204    ``closure.rst``
``signoff-8``          29d2644     sign-off   +9.1      0         +1.8   n/a       n/a      n/a       ``signoff.rst``
``signoff-9``          4e8e92f     sign-off   +9.1      0         +1.8   n/a       n/a      n/a       ``signoff.rst``
``holdcorr-1``         see record  reading    n/a       n/a       +1.8   n/a       n/a      n/a       ``closure.rst``
``route-8``            a1b8b69     global rt  n/a       n/a       +20.0  stopped   n/a      n/a       ``closure.rst``
``det-a``              a1b8b69     placed     n/a       n/a       n/a    n/a       n/a      n/a       ``closure.rst``
``det-b``              a1b8b69     placed     n/a       n/a       n/a    n/a       n/a      n/a       ``closure.rst``
``grtkeep-7``          see record  global rt  +41.8     n/a       n/a    stopped   n/a      n/a       ``closure.rst``
``grtkeep-8``          see record  global rt  +41.8     n/a       n/a    stopped   n/a      n/a       ``closure.rst``
``grt15-7``            see record  global rt  n/a       n/a       n/a    7         n/a      n/a       ``closure.rst``
``grt15-8``            see record  global rt  n/a       n/a       n/a    none      n/a      n/a       ``closure.rst``
``grt30-7``            see record  global rt  +30.0     0         n/a    none      n/a      n/a       ``closure.rst``
``grt30-8``            see record  global rt  n/a       n/a       n/a    stopped   n/a      n/a       ``closure.rst``
``grtm6-8``            see record  global rt  +30.0     0         n/a    none      n/a      n/a       ``closure.rst``
``finalhold-8``        see record  global rt  n/a       n/a       +20.0  none      n/a      n/a       ``closure.rst``
``place-9``            e659b2f     placed     +10.3     0         n/a    n/a       n/a      26,528    ``closure.rst``
``cts-10``             e659b2f     tree       +0.1      0         +4.6   n/a       n/a      27,403    ``closure.rst``
``grt-8``              e659b2f     global rt  +30.1     0         +20.0  none      n/a      30,126    ``closure.rst``
``route-9``            e659b2f     routed     n/a       n/a       n/a    none      0        30,145    ``closure.rst``
``signoff-10``         e659b2f     sign-off   -4.1      -4.1      -7.0   n/a       n/a      n/a       ``signoff.rst``
``ssread-9``           see record  reading    -4.1      -4.1      -7.0   n/a       n/a      n/a       ``closure.rst``
``holdcorr-2``         see record  reading    n/a       n/a       +1.3   n/a       n/a      n/a       ``closure.rst``
``netcap-9``           see record  reading    n/a       n/a       n/a    n/a       n/a      n/a       ``closure.rst``
``eco-9``              see record  ECO        -4.1      -4.1      +10.8  n/a       n/a      n/a       ``closure.rst``
``ssmargin-9``         see record  global rt  +45.4     0         +39.8  none      n/a      n/a       ``closure.rst``
``place-11``           0d8c1fa     placed     +10.3     0         n/a    n/a       n/a      26,528    ``closure.rst``
``cts-12``             0d8c1fa     tree       +0.1      0         +4.6   n/a       n/a      27,403    ``closure.rst``
``grt-10``             0d8c1fa     global rt  +45.3     0         +20.0  none      n/a      30,181    ``closure.rst``
``route-10``           901a9ce     routed     n/a       n/a       n/a    n/a       n/a      n/a       ``closure.rst``
``route-11``           0d8c1fa     routed     n/a       n/a       n/a    none      0        30,198    ``closure.rst``
``signoff-11``         0d8c1fa     sign-off   +25.7     0         +1.1   n/a       n/a      n/a       ``signoff.rst``
``place-12``           48abde2     placed     +13.9     0         n/a    n/a       n/a      26,551    ``closure.rst``
``cts-13``             48abde2     tree       +0.2      0         -46.9  n/a       n/a      27,428    ``closure.rst``
``grt-11``             48abde2     global rt  +13.2     0         +20.0  none      n/a      30,518    ``closure.rst``
``route-12``           48abde2     routed     n/a       n/a       n/a    none      0        30,531    ``closure.rst``
``signoff-12``         48abde2     sign-off   +15.4     0         +10.4  n/a       n/a      n/a       ``signoff.rst``
``eco-12``             see record  reading    +15.5     n/a       +10.4  n/a       n/a      n/a       ``closure.rst``
``signoff-13``         d65e4f7     sign-off   +15.4     0         +10.4  n/a       n/a      n/a       ``signoff.rst``
``eco-13``             5b9ba4c     ECO        +22.5     0         +9.7   n/a       n/a      n/a       ``closure.rst``
``eco-14``             ead3b49     ECO        +18.7     0         +9.3   n/a       n/a      30,531    ``closure.rst``
``signoff-14``         ead3b49     sign-off   +18.7     0         +9.3   n/a       n/a      n/a       ``signoff.rst``
``gcd-stock``          see record  routed     n/a       n/a       n/a    none      8        n/a       ``closure.rst``
``gcd-keepout``        see record  routed     n/a       n/a       n/a    none      0        n/a       ``closure.rst``
``place-13``           1cc568f     placed     +13.9     0         n/a    n/a       n/a      26,551    ``closure.rst``
``cts-14``             1cc568f     tree       +0.2      0         -46.9  n/a       n/a      27,428    ``closure.rst``
``grt-12``             1cc568f     global rt  +11.8     0         +20.0  none      n/a      30,518    ``closure.rst``
``route-13``           1cc568f     routed     n/a       n/a       n/a    none      stopped  n/a       ``closure.rst``
``route-14``           427ca15     routed     n/a       n/a       n/a    none      stopped  n/a       ``closure.rst``
``place-14``           6a17e41     placed     +13.9     0         n/a    n/a       n/a      26,551    ``closure.rst``
``cts-15``             6a17e41     tree       +0.2      0         -46.9  n/a       n/a      27,428    ``closure.rst``
``grt-13``             6a17e41     global rt  +13.2     0         +17.1  none      n/a      30,500    ``closure.rst``
``route-15``           6a17e41     routed     n/a       n/a       n/a    none      0        30,525    ``closure.rst``
``eco-15``             6a17e41     ECO        +29.0     0         +8.3   n/a       n/a      n/a       ``closure.rst``
``signoff-15``         6a17e41     sign-off   +29.0     0         +8.3   n/a       0        n/a       ``signoff.rst``
``drc-1``              6a17e41     sign-off   n/a       n/a       n/a    n/a       0        n/a       ``signoff.rst``
=====================  ==========  =========  ========  ========  =====  ========  =======  ========  =========================================
