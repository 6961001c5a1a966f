CI gate on the routed stage
===========================

``scripts/check_flow.py`` (``make flow-gate``) holds the routed stage's summary and constraint report to the CI rules: no unconstrained endpoint, no unclocked register or combinational loop, no negative setup slack and no router violation unless signoff/pending lists it under ``flow_setup_slack`` or ``flow_router_drc``. On route-4 it passes (setup +13.2 ps, 0 router violations). It was run on three bad copies of route-4's summary, and failed on each:

::

    setup_wns_ps set to -3.2    check_flow: FAIL setup WNS -3.2 ps (TNS 0.0) after route, not listed as flow_setup_slack
    router_violations set to 4  check_flow: FAIL 4 router violations, not listed as flow_router_drc
    setup_wns_ps line removed   check_flow: ... has no setup slack

Each of these exits 1. The floorplan check (``make check-floorplan``) failed on a real input before it passed: on place-0 it found chain 0 ending on a synchronizer's first stage (runs/place_first.rst), and with one SRAM turned to N it reports ``FAIL slice 3: line 0 in R180 and line 1 in MX (found N, FS)`` and exits 1.

Output ports without a budget
-----------------------------

Until the release 1.8 tree, the stage summary dropped every port that ``check_setup -verbose -unconstrained_endpoints`` listed before counting, so an output without an output delay passed the gate. Shown on a working copy whose constraints left ``dec_valid`` out of the decision output's two ``set_output_delay`` lines, built through the ECO stage of release 1.7's layout: check_setup listed ``ahb_htrans[0]``, ``dec_valid`` and ``reset_stage[0]$_DFF_P_/D``; the old summary code, run on that routed database, wrote ``unconstrained_endpoints 0``; a first mend that kept the set_max_delay exemption for ports as well also passed the gate, since the reset's set_max_delay reaches ``dec_valid`` through its reset gate.

The summary now skips input ports only (check_setup lists one only when nothing reads it), counts every output port that it lists, keeps the exemption for register pins that a set_max_delay times, and names the first ten. On the same bad copy ``make flow flow-gate`` ended with::

    check_flow: FAIL 1 unconstrained endpoints: dec_valid
    check_flow: FAIL after eco

and exited 2. With the committed constraints both layouts give ``unconstrained_endpoints 0`` at every stage behind the floorplan and the gate passes; rebuilt from an empty build folder with the new summary code, their final DEFs keep the recorded hashes, 504987adb0875483 (release 1.7's layout, ``make release-hash``) and f18688989a139b89 (the compact derivative).
