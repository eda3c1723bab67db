R31 to R34: release 1.6
=======================

Release 1.6 relays the three levels with the tree stage of R27: a hold
repair margin of 7 ps, the port registers' and the work table's clock gates
hung at the mean register arrival, every SRAM gate timed on eight nets and
named when it misses, and the setup slack above the margin given back as cell
power. The compact derivative's grid pins moved east of bank 2. Function, RTL,
outlines, the 1.2 GHz grade's pins and every limit, budget and derate are
release 1.5's.

Runs
----

R31, R32 and R33 each ran ``make signoff SIGNOFF_JOBS=5
SIGNOFF_FLAGS=--record`` for one level, in a clean clone of commit 6cf6601
beside the locked limits, with an empty build folder. The 1.2 GHz grade's
clone first built the 1.06 GHz grade's layout and views, which its drop-in
check compares with. R34 repeated the three under ``--release`` from clean
clones of fd480a0, which adds the records and the layout digests to 6cf6601.

=====  ==================  ==========  ===============================  =========================
Run    Level               6_final     Sign-off                         Own checks, make signoff
=====  ==================  ==========  ===============================  =========================
R31    1.06 GHz grade      8b01b7cb    SIGNOFF PASS, 28 checks          10 of 10 (rerun, see below)
R32    1.2 GHz grade       ae2bb5f2    SIGNOFF PASS, 28 checks          11 of 11 (rerun, see below)
R33    compact derivative  c4833179    SIGNOFF PASS, 28 checks          9 of 10, power; exit 2
R34    all three           the same    SIGNOFF PASS, 29 checks each     10/10 exit 0; 11/11 exit 0;
                                                                         9/10 (power) exit 2
=====  ==================  ==========  ===============================  =========================

The disk of the machine filled while the three runs' own checks ran, after
each sign-off had passed and written its record. R31's and R32's make
processes stopped without an exit status in the middle of their own checks,
R32's hand-off views failed to write, and R33's power check lost its
simulation. Space was freed, and the own checks were run again in the same
clones on the same layouts: ``make checks-all`` in R31's clone (10 of 10
passed), the placed-layout check, ``make GRADE=1200 views`` and ``make
GRADE=1200 checks-all`` in R32's, and ``make GRADE=compact check-power`` in
R33's, which failed again on the goals as listed. The release run R34, from
clean clones with enough space, ran every step in one ``make signoff``.
The release runs started first in the same hour were stopped by the full disk
and started again from new clones.

frozen, antenna, rebuilt, levels and faults are not applicable to the block,
and record is not applicable to a recording run. In R34 each level passed
lock (3 of 3) and record (25 of 25 against R31 to R33's rows) as well, and
its layout was byte-equal to the recording run's (8b01b7cb, ae2bb5f2,
c4833179); the 1.2 GHz grade's clone rebuilt the 1.06 GHz grade's layout to
8b01b7cb too. Excerpt: ``r31_signoff_excerpt.txt``. The 1.06 GHz grade's layout
was built twice, in R31's clone and in R32's, and both gave 8b01b7cb.

R28, R29 and R30 had run the same way on commit eb1fcf7, with the scan chains
regrouped in stretches of 256 flops. All three gave SIGNOFF PASS with 28
checks (6acba7a3, 488a9ff9, 654981ee), and the 1.2 GHz grade's own checks all
passed, but the 1.06 GHz grade drew 11.693 mW of full-load cell power against
its goal of 11.63 mW. The trials in ``r27_recovery.rst`` put 0.13 mW of that
on the longer scan wires, and the stretch went back to 64 flops (commit
6cf6601). Their records were replaced by R31 to R33's.

Before and after
----------------

Release 1.5's figures are R19 (1.06 GHz grade, layout of release 1.3), R21
(1.2 GHz grade) and R25 (compact derivative). Hold buffers are counted by
``make check-hold-buffers`` in the classes scan-in, SRAM input pin, input port
and other. Cell power is full load, idle and partial load at TT with the
bench's activity (``make check-power``).

==============================  ==============================  ==============================
1.06 GHz grade                  R19                             R31
==============================  ==============================  ==============================
Hold buffers                    6,184 (2,466 / 1,319 / 923 /    3,594 (623 / 1,330 / 674 /
                                1,476)                          967)
Cell power (mW)                 11.591, 1.296, 3.453            11.431, 1.280, 3.412
Setup SS, hold FF               +60.9 ps, +15.6 ps              +50.4 ps, +9.3 ps
Port figure, func SS            17.5 ps                         16.7 ps
Insertion, skew at SS           260.4 ps, 44.1 ps               262.1 ps, 42.7 ps
Placed cells, SLVT              55,155, 9.3%                    52,408, 6.4%
Wire                            745,864 um                      743,329 um
==============================  ==============================  ==============================

==============================  ==============================  ==============================
1.2 GHz grade                   R21                             R32
==============================  ==============================  ==============================
Hold buffers                    6,499 (2,423 / 1,586 / 1,221 /  4,021 (725 / 1,372 / 965 /
                                1,269)                          959)
Cell power (mW)                 13.372, 1.627, 4.087            13.305, 1.656, 4.096
Setup SS, hold FF               +40.8 ps, +15.1 ps              +40.0 ps, +9.1 ps
Port figure, func SS            15.8 ps                         11.1 ps
Insertion, skew at SS           277.8 ps, 61.2 ps               273.4 ps, 56.4 ps
Placed cells, SLVT              56,780, 13.9%                   54,043, 14.8%
Wire                            746,751 um                      746,369 um
==============================  ==============================  ==============================

==============================  ==============================  ==============================
Compact derivative              R25                             R33
==============================  ==============================  ==============================
Hold buffers                    7,316 (2,312 / 1,712 / 1,298 /  3,862 (806 / 1,510 / 831 /
                                1,994)                          715)
Cell power (mW)                 12.284, 1.416, 3.693            12.239, 1.459, 3.718
Setup SS, hold FF               +46.6 ps, +12.6 ps              +51.4 ps, +9.7 ps
Port figure, func SS            17.8 ps                         18.4 ps
Insertion, skew at SS           264.3 ps, 57.4 ps               255.3 ps, 56.3 ps
Placed cells, SLVT              55,858, 11.4%                   52,606, 7.7%
Wire                            712,415 um                      704,662 um
Global-route overflow           14 tracks on 12 edges           2 tracks on 2 edges
==============================  ==============================  ==============================

Hold buffers at the tree stage (before routing), same classes: 1.06 GHz grade
3,117 to 2,170 (165 / 1,180 / 421 / 404), 1.2 GHz grade 3,735 to 2,636 (219 /
1,302 / 632 / 483), compact derivative 4,029 to 2,308 (287 / 1,403 / 475 /
143). The routed repair adds the rest, since the tree stage repairs on
placement estimates and the routed layout reads hold 5 to 14 ps lower at FF.

By cause, against release 1.5: the margin took most of the scan-in buffers
(1.06 GHz grade 2,466 to 623), since about 1,500 to 1,800 scan inputs had
needed a buffer only for the margin. The work table's gate, hung on the grid
table gates' parent net on the compact derivative, took its class "other"
from 1,994 to 715. The port class fell by 249 to 467, least on the compact
derivative, whose grid loader gate was brought to within 5 ps of the mean.
The SRAM class changed least (+11 on the 1.06 GHz grade, -214 and -202 on the
others): the point SRAMs aim early by design and their 512 input pins still
need about 2.5 buffers each.

Hold at the sign-off is +9.3, +9.1 and +9.7 ps at FF against the flow's final
+9.4, +9.2 and +9.8 ps, a gap of 0.1 ps on the worst endpoint. Setup moved by
-10.5 ps on the 1.06 GHz grade and by -0.8 and +4.8 ps on the others; the
power recovery gives back slack above the 35 ps repair margin, and its share
of the 1.06 GHz grade's change was not separated.

Global route
------------

The compact derivative's global route ends 2 tracks over on 2 gcell edges at
x 205.2 to 205.8 um, y 189.2 to 191.2 um, in the die's north margin above the
east bank channel (``reports/5_route.congestion``), against 14 on 12 edges in
R25 at the same mouth. Detailed routing ends with 0 violations. The 1.06 GHz
and 1.2 GHz grades end 4 and 2 tracks over (6 and 3 in release 1.5).

CI
--

``.ci/run`` on a clean clone of commit 6cf6601 with an empty HOME passed 21 of
21 steps in 2,857 s. It ran at the lowest priority beside the three sign-off
runs, which took most of the machine, so its time says little; release 1.5's
run took 550 s. The new step compares the compact derivative's placed layout
with its recorded digest. The commits after 6cf6601 change records, the
digests' header line, pictures, power tables and documents only.

Not run
-------

The seeded DRC draws of earlier releases were not repeated: DRC covers the
sign-off's own 143, 143 and 108 windows. ``make hold-gap`` was not run on the
new layouts. The compact derivative's power was not broken down by unit.
