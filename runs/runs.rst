.. ======================================================================
.. runs.rst  Table of flow runs of the trainer block
.. ======================================================================

===================
vnle_trainer: Runs
===================

Each run that decided something has its own record in this folder. The table
lists the stage reached and the main figures at that stage, at the SS corner.
Slack is in ps. Area is the standard-cell and macro area that the flow
reports. DRC and overflow are given once routing is run.

=====  =======  ==============  ========  ==========  =========  ========  ===  =============  ============================
Run    Commit   Stage           WNS       TNS         Hold       Overflow  DRC  Area (um2)     Decided
=====  =======  ==============  ========  ==========  =========  ========  ===  =============  ============================
01     a3a99b7  global place    .         .           .          .         .    13,159 (78%)   LANES 24, 24 scan ports,
                                                                                               core 132 x 198 um
02     4903dd5  detailed place  -240      -80,154     -12        .         .    13,269 (51%)   solver pipelining
03     ec70bd0  detailed place  +7        0           -10        .         .    12,415 (48%)   placed timing met
                                                                                               core 126 x 189 um
03     ec70bd0  stock CTS       -81       -2,100      .          .         .    .              own clock tree needed
04     ec70bd0  detailed place  +3        0           -12        .         .    12,387 (52%)   reference placement
05     ec70bd0  detailed route  -1.2      -2.2        -0.7       0         222  11,462 (54%)   own SLVT tree and offsets
                                                                                               first full sign-off run
05     ec70bd0  ECO on route    +13.9     0           +4.6       .         .    .              ECO stage kept, repair
                                                                                               margins 10 and 15 ps
06     acdf89a  detailed route  +14.5     0           +5.2       0         0    11,754 (56%)   grid, rtl, scan ports and
                                                                                               margins pass sign-off
07     21b35d9  sign-off        +16.7     0           +4.4       0         0    11,738 (56%)   SIGNOFF PASS from a clean
                                                                                               clone; release 1.0
08     57d4246  sign-off        +18.8     0           +6.2       0         0    11,730 (54%)   offset trim on the routed
                                                                                               block, core 127.44 x 191.16
                                                                                               um; make signoff passes;
                                                                                               release 1.1
09a    73603dd  CTS             .         .           .          .         .    11,825 (54%)   macro clock gates in their
                                                                                               offset branches, K5 launch
                                                                                               kept LVT
09b    d7fff92  detailed place  -86       .           +34        .         .    9,427 (44%)    area mapping with the xp
                                                                                               cells (three placements)
10     220346b  sign-off        +4.2      0           +7.7       0         0    9,956 (54%)    gated macro clocks, area
                                                                                               mapping, core 118.4 x 177.7
                                                                                               um; electrical fails (2 pins)
11     a9eb01a  sign-off        +4.2      0           +7.7       0         0    9,956 (54%)    slew round on the extracted
                                                                                               ECO result (run 10's routed
                                                                                               database); electrical passes
12     a9eb01a  sign-off        +4.2      0           +7.7       0         0    9,956 (54%)    SIGNOFF PASS from a fresh
                                                                                               clone; release 1.2
13a    389547a  sign-off        +4.2      0           +7.7       0         0    9,958 (54%)    freeze ECO on run 12's final
                                                                                               database; an ECO net named
                                                                                               like a cell breaks SPEF and
                                                                                               netlist reads
13b    f21316a  sign-off        +4.2      0           +7.7       0         0    9,958 (54%)    SIGNOFF PASS for
                                                                                               vnle_trainer_freeze on run
                                                                                               12's database (trial)
13c    2775f39  sign-off        +4.2      0           +7.7       0         0    9,958 (54%)    make signoff from the freeze
                                                                                               stage on a copy of run 12:
                                                                                               ECO as 13b, both configs pass
14     973f162  sign-off        +4.2      0           +7.7       0         0    9,958 (54%)    release 1.2 from an empty
                                                                                               folder (dc3248b), then the
                                                                                               ECO with the counter-wrap
                                                                                               mend; frozen names stale
15     a4b3862  sign-off        +4.2      0           +7.7       0         0    9,958 (54%)    SIGNOFF PASS for both
                                                                                               configs from a fresh clone
                                                                                               and an empty folder;
                                                                                               release 1.3
=====  =======  ==============  ========  ==========  =========  ========  ===  =============  ============================
