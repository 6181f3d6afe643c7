First run at 888 ps
===================

The first run of release 3.0's flow, in the working build, from synthesis to the sign-off command:
the RTL of commit 69de7ce without the lint cast of the lane's return select (which changes no
logic), the flow of that commit up to global routing, and the flavour swap with its 2 ps aim of
commit 19f7189 in the second repair stage. Every stage ran on 8 threads.

Stages
------

======================== ============================== ==================================
Stage                    Setup, hold (ps)               Note
======================== ============================== ==================================
global placement         -6.4                           ideal clocks; worst ``rec_ready``
                                                        to the skid register's enable
placement, legalized     -35.9 (TNS -1,651)             after port buffers and electrical
                                                        repair, the same path
clock tree, before       -73.5, -41.4                   propagated clocks
repair
clock tree, after        -0.2, +9.8                     907 hold buffers
repair
shift hold repair        -, +10.0                       488 hold buffers
global route, repaired   -1.5, +10.3                    2 hold buffers, 0 overflow
detailed route           -                              0 markers after 2,507 s, 24.3 GB
first repair stage       -                              no slew, capacitance or hold miss,
                                                        no new route
flavour swap             +5.2, +9.2                     33 cells to a faster flavour in one
                                                        pass
======================== ============================== ==================================

The synthesized netlist has 58,482 cells, against 61,224 in release 2.0's run 13. The difference
was not traced to its parts.

Sign-off
--------

``signoff run signoff/hbin.toml --record`` on the working build ended in

    SIGNOFF PASS hbin: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +5.17 ps at SS in the functional mode (``level_select.prop_slot[1]`` to
``prop.mid_req_bound[117]``), hold +5.95 ps at FF (``rec_ready`` to ``egress.ready_q``), period
0.888 ns, cell area 9,537.8 um2, utilization 52.5%, workload power 95.7 mW at TT and static IR drop
1.55% (VDD) and 1.49% (VSS). The project's own checks gave 5 passed and 1 failed:

    MISS hold_buffers     1396.0  limit 1000

Cause and fix
-------------

The repair stages gave the registers behind the input ports 16 ps of hold uncertainty, and the
registers were found as every endpoint of a path from an input port. In the functional mode those
were 595 registers. In the shift mode scan enable is free and reaches every flop, so all 12,779
flops took the extra uncertainty, and the shift mode's hold repair inserted 488 buffers on paths
between flops (9 in release 2.0's run). Commit 04c4400 gives the extra uncertainty only to
registers whose hold slack from a port is at most 30 ps; on release 2.1's database that selects
171 registers in the shift mode.

A ``make`` of the hand-off check after the sign-off run found the RTL changed by the lint cast and
began synthesis again in the working build. It was stopped, so the hand-off set and its check did
not run on this database.
