..
   ------------------------------------------------------------------
   own-checks.rst   the project's own checks on bad inputs
   ------------------------------------------------------------------

======================================  ==========================================================  ========================================
Check                                   Bad input                                                   Result
======================================  ==========================================================  ========================================
``flow/scripts/check_partition.tcl``    settings copy with M6 as top layer and a 7 um separation    3 FAIL lines, exit 1
``flow/scripts/check_partition.tcl``    placed database with an R0 data macro and a moved tile pin  7 FAIL lines, exit 1
``flow/scripts/check_constraints.tcl``  SDC naming a port that does not exist                       constraint check failed
``flow/scripts/check_copies.tcl``       ``u_seq_a`` compared with ``u_cmp`` instead of ``u_seq_b``  2 FAIL lines (registers, nets)
``tests/xcheck/run.sh``                 RTL copy whose ``tile_cmd_valid`` register lacks its reset  XCHECK FAIL, 4 cycles unknown
``tests/scan/run.sh``                   two scan connections swapped between chains 0 and 1         2 passed, 2 failed, exit 1
``tests/scan/run.sh``                   one entry removed from a chain file                         chain 2 fails, exit 1
``tests/scan/run.sh``                   one clock gate's test enable tied low                       chain 2 fails (X and wrong bits), exit 1
``model/murphi/run_models.sh``          models with a deadlock and with a broken invariant          run failed
``flow/scripts/check_top.tcl``          partition moved, flipped and mis-stacked, SLVT-only cells,  11 FAIL lines, exit 1
                                        a moved port, an M8 wire, a dispatcher cell beside copy A
``flow/scripts/check_top.tcl``          partitions swapped, lockup latch bypassed, chain 16 cut     11 FAIL lines, exit 1
``flow/scripts/check_partition.tcl``    every RVT cell of the placed partition swapped to SLVT      SLVT 90.4% FAIL, exit 1
``flow/scripts/flat_timing.tcl``        top netlist or SPEF missing; ``u_tile3`` renamed            exit 1, copies and parasitics FAIL
``flow/scripts/flat_timing.tcl``        placed top netlist without a clock tree or a SPEF           every session FAIL, exit 1
``flow/scripts/ir_sum.py``              missing top report, unparsable item, one-level rail         exit 1 each
``flow/scripts/ir_sum.py``              test report of 2.70% VSS at the top (``tests/cases``)       3.076% FAIL, exit 1
``flow/scripts/check_partition.tcl``    routed partition with a copy B flop moved into copy A,      3 FAIL lines, exit 1
                                        every cell SLVT and a stray M6 signal wire
``flow/scripts/check_copies.tcl``       routed partition with a ``u_seq_b`` flop fed from           1 FAIL line (nets), exit 1
                                        ``u_seq_a`` through an unnamed buffer
``flow/scripts/check_top.tcl``          top after CTS with one delay buffer of the ``clk_core``     1 FAIL line, 538 flops out of place
                                        tree fed from ``clk_ring``
``tests/scan/run.sh``                   routed partition with the SI of a chain 2 flop taken        chains 1 and 2 fail, exit 1
                                        from a chain 1 flop
``tests/scan/run.sh``                   ``SCAN_STAGE=6_final`` before either final database exists  0 passed, 22 failed, exit 1
``make kanun_seq_b-frozen``             ``KANUN_SEQ_B_START`` set to the top's ``5_clean.odb``      FAIL line, exit 1
``tests/poweron/run.sh``                RTL copy whose dispatchers keep ``checkpoint_write_index``  36 of 36 runs fail (lockstep fault
                                        through reset                                               record 8000 at cycle 38), exit 1
``tests/xcheck/run.sh``                 the same RTL copy                                           XCHECK PASS (missed, see below)
``flow/scripts/grt_converged.sh``       top-j1's overflow report at the end of global route (one    FAIL line, exit 1
                                        gcell over in a pin field), which the stage passed
``flow/scripts/grt_converged.sh``       first-route report of top-k1's tree stage routed with the   FAIL line, exit 1
                                        corridors ending 1 um above the pins (2 in fields, 4 out)
``flow/scripts/grt_converged.sh``       missing report; report cut after M3; M4 row misspelt        FAIL lines, exit 1 each
======================================  ==========================================================  ========================================

The four-state reset check idles after reset. With the dispatchers'
``checkpoint_write_index`` left unknown by reset, the comparator's mismatch
is unknown too, but the fault collector takes an unknown fault as none and
no control output turns unknown within its 400 cycles. The power-on runs
start both dispatcher copies from different random bits, so the comparator
reports a lockstep fault right after reset.
