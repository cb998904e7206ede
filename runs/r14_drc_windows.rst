DRC windows of releases 1.0 and 1.1
===================================

Sign-off's ``drc`` check runs the kit's KLayout deck on clipped windows of
the GDS, 116 of the die's 580 windows of 10 um (29 columns by 20 rows) in
each run. The draw depends on the seed and the die alone: the default draw
and seed 2 picked the same windows on both layouts. It favours the dense
rows and columns, so each new seed adds fewer new windows. The reports name
the windows only by their order in the run, so ``scripts/drc_windows.py``
finds each one from its clipped GDS: the wires are cut 0.6 um outside the
window, and the commonest cut edges place it on the grid. The script fails on
a clip outside the die or on a window count that disagrees with the report's
note (a planted window GDS outside the die stopped it with exit 1).

Each run was ``signoff run CONFIG --only drc --seed N -j 3 or 4 --out
build/signoff/NAME``, 40 to 55 minutes each. Every run ended in PASS with no
judged marker.

.. list-table::
   :header-rows: 1

   * - Layout
     - Runs (seed)
     - Windows checked at least once
     - Judged markers
   * - release 1.0 (run 11)
     - release run (default), 2, 3, 4
     - 243 of 580
     - 0
   * - release 1.1 (runs 12 and 13)
     - sign-off and release runs (default, the same windows), 2, 4
     - 223 of 580
     - 0

Seeds 2 and 4 were chosen for 1.1 because on 1.0 they had drawn all nine
windows around the ECO's cells (columns 2 to 4, rows 7 to 9), which the
default draw misses. All nine are now checked on 1.1. A run of seed 5 on 1.0
and one of seed 3 on 1.1 were stopped unfinished to land, and count for
nothing here.

Open: 337 windows of 1.0 and 357 of 1.1 have not been checked by the deck.
They lie mostly in rows 11 to 19 and in the middle columns of the lower
half, as the maps show. At the rate seen, each further seed adds 20 to 30 windows,
so closing the map this way would take some 30 more runs of each layout.
The router reports no violation on either whole layout.

Map of release 1.0 (row 19 at the top, column 0 at the left; each digit
counts the runs that checked the window, a dot none):

.. code-block:: text

    19 ........33112.1..1.21...1....
    18 .1..3...22.........32...1.1..
    17 ....11...3........121...21...
    16 ....2....21........32...2...1
    15 .1.1....22........22....2.2..
    14 ....1...23........12....4....
    13 ....2.1..21........4....1....
    12 ....3...13.........32..1.1...
    11 ....2...121...1....31...11...
    10 132323.2....44132.12243132123
     9 3322222131111124..21213123221
     8 ..11121...1.14331..2...11.233
     7 ..3223.....123232......1...4.
     6 ..12131.....31313.....21...22
     5 .13323......11412......31..32
     4 .1.133.....122243..1..1...132
     3 ..2212......22332......1...21
     2 ..1321.......3122.....121.113
     1 ...422......1311.1....122..21
     0 1.1412......212.3.....1...122

Map of release 1.1:

.. code-block:: text

    19 ........22.12.1..1.1....1....
    18 .1..2...12.........22...1.1..
    17 ....11...2........121...11...
    16 ....1....11........21...2....
    15 .1.1....11........12....1.2..
    14 ........22........12....3....
    13 ....2.1..11........3....1....
    12 ....2...12.........32..1.1...
    11 ....1...111...1....21...11...
    10 121213.2....33121..1232121122
     9 2312222.211.1.23..112.3.12111
     8 ..11111...1..3221..1...11.122
     7 ..2222.....113122..........3.
     6 ..12121.....312.3.....11...22
     5 .12222......11311......21..21
     4 .1.123.....111132..1..1...122
     3 ..2212......11221......1...1.
     2 ..1221.......3122.....11...12
     1 ...322......1211......112..11
     0 ..13.2......2.1.2.....1...122
