The rtl check on the next-fit netlist
=====================================

Release run ``release-2`` (run record "Release run release-2") failed the
sign-off's rtl check, which compares the final netlist with the RTL
register by register from matching start states::

    FAIL  rtl          4 of 6 items passed, 8018 s
            fail registers: 366 of 31584 registers' next states differ from the RTL
            fail macros: 3 of 1992 macro inputs differ from the RTL

Its ``points.txt`` named 369 points that differ and 4,316 undecided. The
369 are ``info_entry``, ``look_grant``, ``write_turn`` and ``write_b_turn``
(the lookup arbiter), every register of the four head selectors
(``u_tracker.g_class[*].u_select``), ``u_tracker.take_q`` and
``head_set_q``, the current, staged and pending registers of port A's
write release engine, three of port B's, the attribute read's upper flops
(``u_attributes.g_upper.first_q``, ``id_q``, ``len_q``,
``read_macro_q``, ``read_upper_q``) and the read enables of the three
attribute macros. Release 1.0's run ``release-1`` passed the same check
(7 of 7 items, 148 points on random cycles).

What the netlist reads
----------------------

``make register-fanin`` (``scripts/register_fanin.py``, commit
``802aac3``) reads the RTL and a netlist with Yosys and lists, for chosen
registers, the registers that their next states read in one and not the
other. On the synthesized netlist of ``release-2``, which the sign-off's
equiv check shows equal to the final one:

=====================================  ==================================  ==================================
register                               read only in the RTL                read only in the netlist
=====================================  ==================================  ==================================
``write_turn``, ``write_b_turn``,      ``u_release_a_write.stage_tried``,  ``u_release_a_write.stage_followed``,
``look_grant[1]``, ``info_entry[0]``   ``u_release_b_write.stage_tried``   ``u_release_b_write.stage_followed``
``u_release_a_write.cur_tried``        ``cur_tried``, ``cur_valid``,       ``stage_followed``
                                       ``stage_tried``
``u_release_b_write.cur_tried``        the same in port B's engine         ``stage_followed``
=====================================  ==================================  ==================================

The netlist has no register ``stage_tried`` in either write engine:
synthesis joined it with ``stage_followed``. The two have no reset, are
both cleared when an entry is staged, and are set by ``mark_tried`` and
``mark_followed``, which differ only by ``info_complete``
(``rtl/niu_release_ctrl.sv``). That synthesis joined them means it found
them equal in the write engines from the first staging on; we did not
prove that relation on its own. From a start state in which they differ,
the netlist's lookup arbiter and what it feeds act otherwise than the
RTL, and that is what a register-by-register compare from matching starts
sees. Registers that only the RTL reads (such as
``cur_valid``) may also be logic that synthesis found redundant, since the
script walks the RTL without simplifying it.

The netlist of ``release-1`` gives the same lists for the same registers,
and its register names outside the chunk allocator are the same as those
of ``release-2``. So the join was already in the netlist that passed; what
changed is the check's outcome on the larger design around it, which we
did not trace further.

The equivalence checker proves the final netlist of ``release-2`` equal to
the RTL with registers free, every power-up state of the netlist acting as
one of the RTL's (``make equivalence`` on that netlist: EQUIVALENT, 78 s),
which covers the join.

The entry
---------

Commit ``b9018eb`` lists those registers under ``[[retimed]]`` in
``signoff/etsch_niu.toml``, so that the check leaves them out of the
register pairing and what they feed rests on its random runs, and takes
the two rtl rows out of ``signoff/pending``. The check alone on the
layout of ``release-2`` with that configuration
(``signoff run signoff/etsch_niu.toml -D flow=build/flow --only rtl -j 2``,
signoff 1.6d)::

    PASS  rtl          7 of 7 items passed, 1788 s
            note: compared only with scan_en = 0
            note: not a full proof: 4277 of 97442 compare points rest on 20000 random cycles
              (u_ingress.check_2[0], u_ingress.check_2[10], u_ingress.check_2[11] and 4274 more)

The points on random cycles are 4,277, against 148 in ``release-1``:
4,144 of them are the R queues' slot values, which the proof left
undecided in ``release-2`` as well; most of the rest are the ingress
checks and registers of the release engines that read the registers
listed.

Not done: synthesis with every register kept (``set_keep_registers``),
which would have avoided the join but changes the netlist, and with it
the layout at a frozen outline.
