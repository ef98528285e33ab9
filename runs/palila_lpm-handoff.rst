Hand-off views
==============

``make handoff`` builds the views for chip integration in ``build/handoff`` from the routed top of
run T10, the partition of run P3 and the sign-off runs that judged them, whose reports give
SIGNOFF PASS at both levels (the top's is T11's). We ran it at ``THREADS=4`` on commit b2bdfb9
with the hand-off files not yet committed, so the manifest records the tree as modified. From an
empty folder it took 3 min 58 s, and 21 s when nothing had changed, since every call hashes the
inputs again. The folder holds 46 files and the manifest, 654 MB.

Every input that sign-off judged (both DEF and GDS, the partition's abstract and views, the mode
constraints) had the hash that its run's report gives. The netlists, the top's abstract and the
top's three timing views were written by the router from the DEF. The parasitics are sign-off's
own extraction, copied.

Read-back
---------

==========================  ========  ==========================================================
view                        reader    result
==========================  ========  ==========================================================
GDS, both levels            KLayout   one top cell of the abstract's size; 24,994 and 21,834
                                      netlist instances placed, cell for cell
LEF and netlists            OpenROAD  both netlists of each level link; 49,988 and 43,668 supply
                                      pins connected in the netlists with supplies; ``VDD_SW``
                                      feeds exactly ``u_bank4`` to ``u_bank7``; each abstract
                                      has exactly its netlist's 216 and 262 signal ports
Liberty and SPEF            sta       all six views and six SPEF read, each netlist linked with
                                      no cell missing; no loaded net without parasitics (10 and
                                      535 unloaded drivers have none)
==========================  ========  ==========================================================

Views against the layouts
-------------------------

Each level was timed in ``sta`` twice at every corner, under the constraints its views were
written from: once as its routed netlist with sign-off's parasitics, and once as one cell of its
view in a wrapper. Every data port got a delay of 0 against each clock, with paths between the
clocks left out, so a port's setup, hold and clock-to-output figures are what the view should
hold. The table gives the largest difference, view minus layout, of each kind (ps).

=======  =====  ==========  ==========  ====================  ====================
corner   clock  setup       hold        clock to output, max  clock to output, min
=======  =====  ==========  ==========  ====================  ====================
slow     clk    +0.74       +0.15       +1.34                 -0.51
slow     hclk   +0.40       +0.03       -6.39                 -14.62
typical  clk    +0.51       -0.12       +0.72                 -0.41
typical  hclk   +0.26       -0.08       +5.38                 -10.44
fast     clk    +0.34       -0.17       +0.62                 -0.37
fast     hclk   +3.02       -0.06       +4.30                 -7.94
=======  =====  ==========  ==========  ====================  ====================

The top's views hold every port within 3.1 ps of the layout but for the ``hclk`` outputs. There
``hrdata[0]`` and ``pm_sw_off_req`` differ by up to 15 ps, and ``pm_sw_off_req`` is the one
optimistic case over 1 ps (its latest output 6.4 ps early at the slow corner). Both ports are
driven by output buffers. We did not find the cause.

The partition's views differ by up to 9.2 ps, optimistic at ``req_slot[1]`` for setup (slow
corner) and at ``rsp_status[0]`` for the earliest output. They were written on the router's
extraction (``build/lpm_bank/final.spef``), which has no via resistance. Timed on that file
instead of sign-off's, the partition matched its slow view within 1.3 ps, so the gap is the
parasitics. Writing the partition's views on sign-off's parasitics, as the top's now are, would
close it, but the partition was not rebuilt here.

================  ==========  =============  ========================  ==========================
level             corner      setup          hold                      clock to output, max / min
================  ==========  =============  ========================  ==========================
``lpm_bank``      slow        -9.23          +8.71                     +8.86 / +7.53
``lpm_bank``      typical     -7.44          +7.06                     +5.34 / +4.40
``lpm_bank``      fast        -5.61          +6.14                     -3.90 / -3.03
================  ==========  =============  ========================  ==========================

The check fails a view that is more than 10 ps optimistic, or 30 ps off, at any port. The
partition passes it by 0.8 ps at the slow corner.

Two things about the router's view writer were found on the way. It puts the derates of the
constraints into a view's setup and hold figures but not into its clock-to-output arcs: slow views
of the top written with and without the derates had identical arcs and setup and hold figures up
to 38 ps apart. The views are therefore read with the same 5% cell derates on their cell, as the
top's constraints already give them to the partition. And a driving cell on the clocks, or on
every input, left the written view unchanged, byte for byte, at the slow corner. The views are
still written without one.

Faults
------

``make handoff-fault`` plants each fault in a copy, and each check failed on it:

===========  ================================================  ==================================================
fault        planted                                           failure
===========  ================================================  ==================================================
gds          one macro taken out of the partition's GDS        ``fakeram_256x128: 7 placed in the GDS, 8 in the
                                                               netlist``
abstract     pin ``rsp_hit`` taken out of the partition's LEF  ``abstract: pins differ from the netlist's ports,
                                                               missing rsp_hit``
supplies     ``u_bank5`` put on ``VDD``                        ``supply domains: 1 power pins on the wrong rail``
parasitics   the first net taken out of the top's slow SPEF    ``annotation: 1 drivers of timed nets have no
                                                               parasitics: clk``
view         the top's slow view written without the derates   ``hold of haddr[0] against hclk is 13.1 ps
                                                               optimistic`` (and 234 more)
signed-off   another hash for the top's GDS in its report      ``build/palila_lpm/final.gds is not the content
                                                               that ... judged``
===========  ================================================  ==================================================

Not checked
-----------

- The UPF was not read by any tool. OpenROAD's ``read_upf`` stops at ``upf_version``. Only its
  switched domain is held against the netlist with supplies.
- The mode constraints are the files that sign-off read, checked by hash, and were not read
  again here. They need ``/opt/signoff/sdc.tcl`` for their port budgets.
- The timing views cover ``func`` with every bank on. No view was written for ``banks_off`` or
  ``shift``.
- The IR files are sign-off's reports as they are, and their sum passes (1.54% ``VDD``,
  1.66% ``VDD_SW``, 1.74% ``VSS`` against 3%).
