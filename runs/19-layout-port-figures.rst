Port figures in the layout's sessions
=====================================

Sign-off and flat timing time the partition's ports in sessions of one corner, with each budget
counted from the mean clock arrival as a number. The layout's repair runs in sessions of two
corners (SS and FF), where one number cannot stand for the mean at both, so its constraints count
the budgets from the register nearest the mean. That register's own arrival is derated (5% early,
5% late), so it launched the inputs' hold about 8 ps before the mean at FF and their setup about
15 ps after it at SS. The first pass of the grade also read the constraints only before the wires
were estimated, which put the mean at 211 ps at SS against 319 ps at sign-off.

The constraints now take a flag from the layout's scripts (``budgets_follow_mean``). With it, each
figure against the reference register is moved by that register's offset from the mean at the
corner that binds it, the slowest for ``-max`` and the fastest for ``-min``. The layout reads the
constraints again after the clock tree (wires estimated), after the first global route and after
each extraction, so the offsets follow the wires. ``make port-figures-beam`` compares each port
group's worst setup at SS and hold at FF in the layout's session with sessions of one corner that
count as sign-off does.

A first version also took the clock reconvergence credit of the root buffer back from every
figure. The comparison showed that an input's launch from a reference pin gets no credit, so
inputs came out 6.2 ps (setup) and 2.8 ps (hold) pessimistic, and the credit was kept for outputs
only.

Figures on the final database of commit 550e76f (ps, layout less one corner):

.. list-table::
   :header-rows: 1

   * - port group
     - setup at SS
     - hold at FF
   * - inputs (samples, moments, control, feedthrough, scan)
     - 0.0
     - 0.0
   * - ``ft_out``
     - 0.0
     - 0.0
   * - ``smp_credit``, moments out, ``scan_out``
     - +6.9 to +13.0
     - +7.0

What remains is on outputs launched from registers whose clock shares more than the root buffer
with the reference register: the reconvergence credit of that common branch. The layout reads
those groups up to 13 ps better than sign-off; their smallest margins at sign-off are 150 ps
(setup, ``scan_out``) and 13.5 ps (hold, moments out), so the layout's repair is not misled there.
The strip's feedthrough inputs, whose window is the narrow one, read the same in both.

The route stage's trimming of the feedthrough hold chains, which made up for the old reading by
hand, was taken out, and a second hold pass takes those inputs to a 3 ps margin (the first keeps
10 ps for every other end). A trial with a 6 ps margin ended worse (hold +2.0, setup +8.0 ps on
``ft_in``), because whole buffers of about 12 ps at FF and 29 ps at SS overshoot the window, so
3 ps was kept. The partition's sign-off (``signoff run --only slack`` of that layout) then reads +0.6 ps of
hold at FF (``ft_in[296]``) and +23.9 ps of setup at SS (``ft_in[238]``), against +3.0 and
+20.5 ps in the layout's final session. The sign-off extracts the wires itself, and its mean
at FF is 160.4 ps against 160.1 ps here; the rest of the 2.4 ps was not traced.
