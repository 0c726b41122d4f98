The router's DRC check on the release databases
===============================================

The sign-off command's DRC runs its deck on the GDS of each level, and it
reads 0 violations on both release databases (npe_partition route 6 and
pawnee_npe route 5, release run 2). The detailed router also ends every route
at 0 violations. The router's own check, run afresh on the saved database,
reads more. ``scripts/router_drc.tcl`` runs ``drt::check_drc`` on a database
and counts its report by rule and layer; it stops when a violation of the
report cannot be parsed, and it did so once, on a first version of its parser
that read 318 of 329.

The counts, at 3 threads (about 3 min a level)::

    router_drc npe_partition/6_final.odb: 329 violations
      Lef58EolKeepOut M2             160
      Metal Spacing M2                38
      Lef58EolKeepOut M3              38
      Corner Spacing M2               20
      Corner Spacing M3               15
      Lef58SpacingEndOfLine M2        15
      Metal Spacing M3                10
      Lef58EolKeepOut M4               6
      Lef58EolKeepOut M5               6
      Metal Spacing M1                 5
      Corner Spacing M4                4
      Min Width M3                     3
      Lef58SpacingEndOfLine M4         2
      Lef58SpacingEndOfLine M3         2
      Lef58SpacingEndOfLine M5         2
      Corner Spacing M6                1
      Metal Spacing M5                 1
      Lef58EolKeepOut M6               1

    router_drc pawnee_npe/6_final.odb: 108 violations
      Lef58EolKeepOut M2              39
      Lef58EolKeepOut M3              29
      Metal Spacing M2                11
      Metal Spacing M3                 8
      Corner Spacing M3                8
      Lef58EolKeepOut M5               3
      Min Width M3                     3
      Lef58SpacingEndOfLine M2         2
      Lef58SpacingEndOfLine M3         2
      Lef58SpacingEndOfLine M5         1
      Corner Spacing M2                1
      Corner Spacing M4                1

The partition's routed database before its final stage (``5_4_route.odb``),
whose route log ends with ``Number of violations = 0``, reads the same 329,
so the final stage adds none. The counts come from the technology LEF's
routing rules, most of them end-of-line rules on M2 and M3. The sign-off
deck judges the GDS, and the two were not compared marker by marker: no
violation of this list was looked up in the GDS, and whether the deck has a
rule for each was not read. The sign-off command's DRC stands as the
project's verdict, and these counts are recorded as an open difference
between the router's two reports.
