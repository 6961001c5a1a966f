CI gate on the routed stage
===========================

``scripts/check_flow.py`` (``make flow-gate``) holds the routed stage's summary and constraint report to the CI rules: no unconstrained endpoint, no unclocked register or combinational loop, no negative setup slack and no router violation unless signoff/pending lists it under ``flow_setup_slack`` or ``flow_router_drc``. On route-4 it passes (setup +13.2 ps, 0 router violations). It was run on three bad copies of route-4's summary, and failed on each:

::

    setup_wns_ps set to -3.2    check_flow: FAIL setup WNS -3.2 ps (TNS 0.0) after route, not listed as flow_setup_slack
    router_violations set to 4  check_flow: FAIL 4 router violations, not listed as flow_router_drc
    setup_wns_ps line removed   check_flow: ... has no setup slack

Each of these exits 1. The floorplan check (``make check-floorplan``) failed on a real input before it passed: on place-0 it found chain 0 ending on a synchronizer's first stage (runs/place_first.rst), and with one SRAM turned to N it reports ``FAIL slice 3: line 0 in R180 and line 1 in MX (found N, FS)`` and exits 1.
