Runs
====

One row per run of the flow that decided something. Figures come from the
run's own reports; slack at the slow corner unless marked.

=======  =======  =======  =========  ========  =========  ========  =====  ======  ======
Run      Commit   Stage    Setup WNS  TNS (ns)  Hold WNS   Overflow  DRC    Area    Cells
                           (ns)                 (ns)                         (mm²)
=======  =======  =======  =========  ========  =========  ========  =====  ======  ======
place-1  5d8dc88  3_place  +0.294     0         -0.701     n/a       n/a    4.246   54,401
=======  =======  =======  =========  ========  =========  ========  =====  ======  ======

Records: ``synthesis-1.rst`` (cell count per unit, lane count),
``place-1.rst``.
