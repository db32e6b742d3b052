=======
History
=======

The runs before T8 and A26, as the README gave them at the time. Each
run's row is in the run table (``runs/index.rst``) and its record beside it.

The tile is routed,
repaired by an ECO that buffers and reroutes its last slew misses, and
streamed to GDS at its final outline, and its full ``signoff`` run (T6)
ends with SIGNOFF PASS. The top's last full run is A12, on the tile of
T5; its ``signoff`` run ends with SIGNOFF FAIL: equivalence, gate-level
simulation, power, electrical, parasitics, placement, grid and structure
pass; slack is open on 9 setup endpoints (-12.6 ps at SS, engine response
inputs behind hold cells) and on hold at the egress registers (1,585
endpoints at FF, worst -73.8 ps, on the tile views of that time); routing
and LVS on five shorts in one spot over tile 7 (seven router violations);
IR on 3.78% and 6.55% against 1.6%, under tile 7; and the items below.
Crossings and DRC (clean in the 185 of 924 windows that the deck ran on)
passed every item and failed only on their stale pending rows, which are
gone. Every open item is listed in ``signoff/pending``. Since then the
top has been routed once more, on the tile of T7 (its abstract up to
detailed routing, its routed views from the ECO stage on): run A24, below.

The tile's Liberty views, which the top's ECO and later stages and its
sign-off read, were written without the tile's extracted parasitics
until run V1: at SS the clock pin's insertion read 34 to 46 ps short and
the clock to output up to 142 ps short of the tile's own timing. The
views now read them, and ``make check-liberty`` passes at SS, TT and FF.
Sign-off's timing of A12's top on the mended views (a scratch run)
counts 1,187 hold misses at FF against 1,585, and tile 7's outputs into
the egress miss by 12.9 ps at most, not 63.8; the largest class is now
the scan chain through the egress (run V1).

Run A13 took the top to global route with the egress clock gates copied
into the bands, clock gate enables from input ports on buffers of their
own, and the egress in the hold repair. With the egress in it, the
repair's cells pushed the east zone's cells up to 30 um along it and
global routing did not end; without it (A13b, A13c) the route converged
with more overflow than A12's at the band corners, so detailed routing
was not started; with the new grid's band straps as well (trial A14) the
first global route read 80 against A12's 28. On T6's tile, trials A15
to A18 took the top to global route again: feeding tile 7's response data to the north band over the tile moved
overflow from the north corner to the south one (160 in all); without
the band copies the first route read 71, and the copies turned out to
take most of the egress scan hold misses before repair (498 to 62 at
FF); stitching every share of the chains clock gate by clock gate left
10, and with the egress scan inputs in the repair hold at FF ended at
-13.0 ps (-158.8 ps in all, against A15's -21,998 ps, A17), but the
grouped runs crossed the band corners again, and the route after the
repair overflowed 214 there, as much as A15's; grouping the zones only
(A18) gave the lightest first route (53), but padding the bands' scan
paths took the route after the repair to 516. The flow keeps A17's
chains, and A17 went on to detailed routing after its record. The ECO stage now reads the parasitics before the port
budgets, and on A12's routed database read setup -12.8 ps as the final
stage and sign-off did (it had read +15.3 ps); turning delay cells into
slower flavours balanced the clock branches from 433.8-515.9 ps to
465.7-517.9 ps there and took setup to +1.8 ps. The flat timing check
now times the registers behind clock gates in shift mode and reads the
same egress hold misses as sign-off (F1).

On a fresh build folder the tile rebuilt by ``make`` (run T7) printed
the same figures as T5 and T6 at every stage, and its ``signoff`` run ends
with SIGNOFF PASS, 27 items passed, with the same figures as T6's. Its
detailed route took 2 h 50 min and its ECO's reroute of 19 nets about
1 h 47 min on eight threads: together they, not the top, set the length
of ``make signoff``. The top in the flow's own order, on that tile's
abstract (A21), overflowed 131 at its first global route and 271 after
the hold repair, at the band corners beside the east zone, so its
detailed route was stopped. Turning input port buffers into delay cells
where their paths miss hold (A22, kept) took the top's hold cells from
6,739 to 4,997 and the overflow after the repair to 254. Three trials
to clear the corners made them worse and are reverted: copies of tile
7's response registers in the north band (A19, 468 at the first route),
band slots between the M7 pairs (A20, 345) and band slots one pitch
further west (A23, 283); the overflow follows the band slots
(``runs/a19-top-corner-trials.rst``). Every gcell over capacity was a
horizontal one inside the slots, which stood at 75 to 88% of their area
beside a band at 1 to 3%. With each band column on every second row, in
columns 12 um apart (A24, kept), the global route overflows nowhere,
before or after the hold repair, with setup at -8.2 ps and hold at -3.5
ps after it and 4,325 hold cells. A24's detailed route (2 h 23 min on
seven threads, 20 passes) left two shorts to VDD on M3 in the bands
beside the east zone, against A12's seven violations, and its ECO and
final stages read setup +7.7 ps at SS and hold -16.5 ps at FF at engine
response inputs of tiles 7 and 6. Its ``signoff`` run ends with SIGNOFF
FAIL, not signed off: 23 checks pass, IR drop among them (1.16% on VDD
and 1.37% on VSS against 1.6%), and the port registers' skew; open are
hold at 89 endpoints at FF (-15.4 ps, input ports into tile 7's and 6's
response and the instruction registers), 7 clock pins at 63.5 ps of
slew at TT against 60, and the two shorts in routing and LVS
(``runs/a24-top-band-rows.rst``).

Commits
=======

Figures of run T5 come from the flow at commit ``30ec74b``, those of run
T6 from the ECO stage of commit ``c702d68`` on T5's route, those of runs
A4 and A5 from the flow at commit ``4e4187e``, those of the trial A6 from
commit ``caaba7e``, and those of run A7 from the flow at commit ``bc5805b``
with the ECO stage of commit ``23a3eb1``, and those of run A12 from the
flow at commit ``4f62942``, all on the views of the routed tile of T5.
Run T7 ran the flow of commit ``1976a95`` (the tile's files since; its sign-off run
was on commit ``762deb0``), A24 that of ``d3f1e70`` (A25 the same with
columns 18 um apart), A21
that of ``5637c72``, A22 ``9fd0de7``, A20 ``74d2faf``, A23 ``e1ac05f`` and A19
``cfcf8a0``. Run A13 and its trials ran the flow of commit ``49ffa0a``, A13b and A13c
that of commit ``814333e`` (the egress left out of hold repair) and A13c
with the bands back at 78 and 94 bits, as committed since; the ECO trial on A12's database ran
the ECO stage of commit ``7e628f9``. The
trials A8 to A11 ran the tree step of ``23a3eb1``, and the hold trials H1
and H2 scripts on A8's tree. The trials A15 and A16 ran commit ``363ab55``
(A16 without the band copies), A17 commit ``04dc5a4`` and A18 commit
``ca633a7``, on the tile of T6; V1 and I1 ran the scripts of commits
``19223d0`` and ``cc36aea`` on the final databases of T6 and A12.
Runs T8 and A26 ran the flow of commit ``864507f``, A26's ECO stage that
of ``a17fc01`` (its last part run by hand on the stage's database, see its
record), on a new machine about 2.5 times as fast as the earlier one.
The sizing parameter
``ALU_SLOTS`` is 5: the first synthesis gave 23,583 cells at four slots,
26,072 at five and 28,617 at six (run T1).
