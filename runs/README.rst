Runs
====

Each run that decided something has a short record in this folder. The table
gives the figures of every run, with the commit it was made from. Setup and
hold are at the slow and fast corners in func mode, and overflow is that of
global routing (an estimate at placement). Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001 first synthesis
     - 501a954
     - synthesis
     - +4 (estimate, ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 9,792
   * - 002 first placement
     - 36d40c1
     - placement
     - +46.5 (ideal clocks)
     - 0
     - not run
     - 0
     - not run
     - 11,267

``place.png`` is the placed layout of run 002, drawn by ``flow/picture.tcl``
and reduced to 480 pixels wide with ImageMagick's ``convert -resize 480x
-colors 64``.
