Flow checks on damaged inputs
=============================

The flow's own checks (``flow/check_constraints.tcl``, ``flow/check_layout.tcl`` and ``flow/check_targets.tcl``)
were each run on damaged copies of the constraints, the databases and the flow settings of the first full
placement. ``make flow-check-tests`` repeats it: ``tests/flow/run_bad_inputs.sh`` makes each copy under
``build/flow/bad_inputs`` with ``tests/flow/damage.tcl`` and expects the check to fail with the words given.

=========================  ================================================  ==================  ========
Case                       Damage                                            Check               Result
=========================  ================================================  ==================  ========
misnamed_pin               case analysis on ``u_scan_mode_buffer.u_cell/Y``  constraints         caught
unconstrained_output       no output delay on the verdict ports              constraints         caught
overlapping_macro          ``u_cfg1`` moved onto ``u_cfg0``                  layout              caught
open_supply                one flop's VSS disconnected                       layout              caught
turned_macro               ``u_state1`` turned MY                            targets             caught
moved_pin                  ``bm_valid`` moved to the north edge              targets             caught
low_utilization            a third of the cells removed from the floorplan   targets             caught
chain_count                15 scan chains in the settings                    targets             caught
signal_layers              signals up to M8 in the settings                  targets             caught
=========================  ================================================  ==================  ========

Lines from the run::

    Case misnamed_pin: expecting 'not found'
      caught: [WARNING STA-0363] pin 'u_scan_mode_buffer.u_cell/Y' not found.
    Case unconstrained_output: expecting 'unconstrained endpoint'
      caught: FAIL: unconstrained endpoint bm_handle[0]
    Case overlapping_macro: expecting 'overlaps'
      caught: FAIL: u_config.u_cfg0.u_macro overlaps u_config.u_cfg1.u_macro
    Case open_supply: expecting 'is not connected'
      caught: FAIL: u_account.ac_admit$_SDFF_PN0_/VSS is not connected
    Case low_utilization: expecting 'utilization'
      caught: FAIL: utilization 43.02% is not within 0.5 points of 54%
    Every damaged input was caught

The same checks also failed on real faults before any damage was made: the buffers of timing-driven placement
without supply, and the gated registers in shift mode (see the record of the first placement). The halo, west
keep-out and channel rules of the targets check were not given a damaged input of their own.
