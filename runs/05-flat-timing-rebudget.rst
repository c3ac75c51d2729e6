Flat timing and the rebudget
============================

Flat timing across both levels (``make flat-top``: both levels' final netlists, each instance's
parasitics by ``read_spef -path``, SS and FF, both modes) was run after the first assembly, with
the partition closed against budgets v1 (a spine register beside every pin). It met timing flat
but found many boundary slacks far worse than the partition's own run saw:

===========  ==========  =========  ================================================
mode         corner      v1         v2
===========  ==========  =========  ================================================
func         SS          1,083      0
func         FF          17         0
shift        SS          1,027      0
shift        FF          10         0
===========  ==========  =========  ================================================

The counts are boundary slacks more than 50 ps worse flat than at partition level, out of
21,136 (run C of the budget record, and the flat run after the rebudget). The worst were the
sample broadcast (``smp_data`` up to 336 ps worse, arriving 539 ps after the mean clock
arrival at ``u_beam4``), the partition reset (310 ps), the moment credit (221 ps) and the scan
hops. Their cause is that the broadcast registers and reset pipelines sit beside a position
pair, not beside every pin, so an input arrives later than v1 assumed.

Budgets v2 (commit b82c09b) take each figure from the latest arrival over the eight instances
at SS, with about 10 ps of margin, and the hold requirements at the outputs from the earliest
at FF. The constraints keep both versions, and *Port budgets of arp_beam* gives each figure
with its evidence.

===========================================  ===========  ===========
figure                                       v1           v2
===========================================  ===========  ===========
partition sign-off setup (SS)                +53.9        +18.5
partition sign-off hold (FF)                 +8.2         +7.5
top sign-off setup (SS)                      +46.5        +69.7
flat func setup, SS                          +47.1        +51.7
flat func hold, FF                           -3.3         +8.0
largest boundary gap (flat less partition)   336          30
===========================================  ===========  ===========

The partition's setup margin falls because ``ft_in``, its critical input, now arrives 24 ps
later. Open: two top builds against nearly the same partition moved the ``smp_data`` arrival
by 110 ps, so a later top rebuild can take back the 20 ps of headroom that v2 leaves on the
broadcast. The arrival figures came from an analysis session that is not part of make; the flat
run itself reports only the slacks that are more than 50 ps worse.
