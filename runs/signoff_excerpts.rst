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
    fail   mutants: 30 % (at least 85), 9 of 30 caught (0 others proved equivalent); see /var/cache/sunset-stlb/build/signoff_full/stlb_bank/mutants/mutants.csv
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

    open   routing: 3 in /var/cache/sunset-stlb/build/signoff_try/top_final/routing/violations.txt: core0_req_va[27] and core0_rsp_tag[5] at 111.844 135.488 um, core0_req
    open   slack: -0.033706 ns (at least 0), scan_in[0] to u_hub.u_apb_control.apb_prdata[27]$_SDFFE_PP0P_/SI; 5 of 33650 endpoints miss, by 0.05726 ns in all
