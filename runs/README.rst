Runs
====

``runs.csv`` holds one row for each run of the flow that decided something,
failed ones included. A run that stops before a stage leaves that stage's
columns empty. Each row that decided something has a short record beside it,
``DATE-STAGE-LEVEL.rst``, with the report lines behind it, the diagnosis, what
followed and the figures before and after.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - run
     - Name of the record, without ``.rst``
   * - date
     - Day of the run
   * - commit
     - Commit of the sources that the run used
   * - level
     - A level of either product (``eou``, ``eou_coalescer``, ``eou_lane``,
       ``eou64`` or ``eou64_lane``)
   * - stage reached
     - ``synth``, ``floorplan``, ``place``, ``cts``, ``route`` or ``signoff``
   * - WNS ps, TNS ps
     - Worst and total negative setup slack at the slow corner, as the stage
       reports it (synthesis: its own estimate of the layout)
   * - worst hold ps
     - Worst hold slack at the fast corner, once a clock tree exists
   * - overflow
     - Global routing overflow
   * - DRC count
     - Router or deck violations
   * - cell area um2
     - Area of the standard cells, macros excluded
   * - cells
     - Cell count, macros included
   * - notes
     - What the run showed, in a few words

``signoff.csv`` holds the figures that the sign-off command wrote with
``--record`` for the ten configurations that the Makefile builds (each level of
both products at 800 MHz, and the same with ``_900`` at 900 MHz). The rows
belong to the builds whose commits the README names, and a release run's
``record`` check compares its figures with them. Rows of configurations that
are no longer built are dropped, as those of ``eou_eco``, an ECO trial on the
top of release 1.1, were.
