Sign-off excerpts
=================

Short excerpts of sign-off's reports (report.json, one line a check), as the
runs named in each heading gave them. Paths under build/ are not committed.

Bank, whole run before the final testbench (one bench run only)
---------------------------------------------------------------

Verdict: FAIL

::

    pass   lock
    pass   design
    pass   bench
    fail   coverage: 85.882 % (at least 90), 73 of 85 covered; not rtl/stlb_bank_result.sv:168 (cond_then), rtl/stlb_bank_result.sv:181 (cond_else), rtl/stlb_bank_fa.sv:13
    fail   mutants: 30 % (at least 85), 9 of 30 caught (0 others proved equivalent); see build/signoff_full/stlb_bank/mutants/mutants.csv
    pass   gatesim
    pass   size
    pass   equiv
    pass   rtl
    pass   structure
    pass   crossings
    n/a    frozen
    pass   placement
    pass   macros
    pass   grid
    pass   routing
    n/a    antenna
    pass   power
    pass   ir
    pass   drc
    pass   lvs
    pass   corners
    pass   parasitics
    pass   slack
    pass   clocks
    pass   electrical
    pass   sdc
    pass   constrained
    pass   exceptions
    n/a    rebuilt
    n/a    levels
    n/a    goals
    n/a    faults
    error  record: runs/signoff.csv has no row for stlb_bank: run once with --record, and commit it

Bank, --only lock,design,bench,coverage,mutants (bank_fn3)
----------------------------------------------------------

Verdict: PARTIAL

::

    pass   lock
    pass   design
    pass   bench
    pass   coverage
    pass   mutants

Top, --only lock,design,bench,coverage,mutants (top_fn3)
--------------------------------------------------------

Verdict: PARTIAL

::

    pass   lock
    pass   design
    pass   bench
    pass   coverage
    pass   mutants

Top, rebuilt, --only routing,slack (top_final)
----------------------------------------------

Verdict: PARTIAL

::

    open   routing: 3 in build/signoff_try/top_final/routing/violations.txt: core0_req_va[27] and core0_rsp_tag[5] at 111.844 135.488 um, core0_req
    open   slack: -0.033706 ns (at least 0), scan_in[0] to u_hub.u_apb_control.apb_prdata[27]$_SDFFE_PP0P_/SI; 5 of 33650 endpoints miss, by 0.05726 ns in all

Bank, whole run on the final layout
-----------------------------------

Verdict: PASS

::

    n/a    rebuilt: no [[rebuilt]] view is listed
    n/a    frozen: the configuration freezes nothing
    pass   lock
    n/a    antenna: the kit has no antenna rules
    pass   placement
    pass   size
    pass   structure
    pass   design
    pass   lvs
    pass   equiv
    pass   routing
    pass   crossings
    pass   grid
    pass   parasitics
    pass   electrical
    pass   slack
    pass   corners
    pass   rtl
    pass   macros
    pass   power
    pass   ir
    pass   exceptions
    pass   constrained
    pass   clocks
    pass   sdc
    pass   coverage
    pass   bench
    pass   drc
    pass   gatesim
    pass   mutants
    n/a    levels: no macro is a hardened block with a gds and no netlist
    n/a    goals: no [[goal]] has a bound
    n/a    faults: no [[fault]] is listed for this run
    pass   record

Top, whole run with --record on the layout before the final grid
----------------------------------------------------------------

Verdict: FAIL

::

    n/a    frozen: the configuration freezes nothing
    n/a    rebuilt: no [[rebuilt]] view is listed
    pass   lock
    pass   size
    n/a    antenna: the kit has no antenna rules
    fail   structure: 4 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
           fail unread_input: 214 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[10], apb_pwdata[11], apb_pw
    pass   placement
    pass   design
    fail   crossings: 1 of 2 items passed
           fail unlisted/func: 54 crossings with no [[crossing]] entry: apb_presetn (asynchronous) to u_hub.u_apb_reset_sync.u_second (a
    pass   lvs
    pass   grid
    fail   equiv: 5 of 6 items passed
           fail macros: 16 of 752 macro inputs differ from the synthesised netlist: g_bank[7].u_bank/scan_in[0], g_bank[7].u_bank/scan_i
    pass   macros
    pass   coverage
    pass   parasitics
    pass   electrical
    pass   slack
    pass   corners
    pass   bench
    fail   rtl: 4 of 6 items passed
           error registers: 3 of 16407 registers' next states are undecided, with differences elsewhere: u_hub.u_parity_log.count[0], u_h
           fail macros: 16 of 752 macro inputs differ from the RTL: g_bank[7].u_bank/scan_in[0], g_bank[7].u_bank/scan_in[1], g_bank[6].
    pass   power
    fail   ir: 0 of 2 items passed
           fail drop/VDD: 11.347 % (at most 2), 79.4 mV at g_bank[7].u_bank (904.992, 67.77)
           fail drop/VSS: 12.032 % (at most 2), 84.2 mV at g_bank[4].u_bank (594.084, 67.77)
    pass   routing
    pass   gatesim
    pass   exceptions
    pass   clocks
    pass   constrained
    pass   sdc
    pass   mutants
    pass   drc
    fail   levels: 0 of 1 items passed
           fail stlb_bank: build/signoff_full/bank_record/report.json says FAIL
    pass   goals
    n/a    faults: no [[fault]] is listed for this run
    n/a    record: 17 figures were written to runs/signoff.csv, not compared

Top, final layout, --only equiv,rtl
-----------------------------------

Verdict: PARTIAL

::

    pass   equiv
    pass   rtl

Top, --only mutants after the CI error
--------------------------------------

Verdict: PARTIAL

::

    pass   mutants

Top, final layout, --only slack,power,size --record
---------------------------------------------------

Verdict: PARTIAL

::

    pass   size
    pass   slack
    pass   power
    n/a    record: 5 figures were written to runs/signoff.csv, not compared

Top, final layout, --only the layout, logic and timing checks (stopped early)
-----------------------------------------------------------------------------

Verdict: none; the run was stopped at landing while clocks, sdc, constrained and exceptions were still running, so their results are not in. It ran before the rtl and equiv settings were mended (see the equiv and rtl section above).

::

    error  rtl: 0 of 1 items passed
           error run: [[inserted]] ports: g_bank*/scan_in* matches no port of the final netlist
    error  equiv: 0 of 1 items passed
           error run: [[inserted]] ports: g_bank*/scan_in* matches no port of the final netlist
    pass   structure
    pass   placement
    pass   crossings
    pass   grid
    pass   macros
    pass   electrical
    pass   slack
    pass   power
    fail   ir: 0 of 2 items passed
           fail drop/VDD: 2.529 % (at most 2), 17.7 mV at port_buffer26293 (643.491, 124.2)
           fail drop/VSS: 2.3989 % (at most 2), 16.8 mV at load_slew47005 (643.734, 124.47)
    pass   routing

