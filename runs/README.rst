Runs
====

One row per run of the flow that decided something. Figures come from the
run's own reports; slack at the slow corner unless marked.

=======  =======  =======  =========  ========  =========  ========  =====  ======  ======
Run      Commit   Stage    Setup WNS  TNS (ns)  Hold WNS   Overflow  DRC    Area    Cells
                           (ns)                 (ns)                         (mm²)
=======  =======  =======  =========  ========  =========  ========  =====  ======  ======
place-1  5d8dc88  3_place  +0.294     0         -0.701     n/a       n/a    4.246   54,401
route-1  88d54f2  6_final  +0.322     0         -0.273     0         0      4.246   58,369
sign-1   6d779ee  6_final  +0.147     0         -0.308     0         0      4.262   58,544
sign-2   6d76f33  6_final  +0.324     0         +0.056     0         0      4.262   58,490
=======  =======  =======  =========  ========  =========  ========  =====  ======  ======

Records: ``synthesis-1.rst`` (cell count per unit, lane count),
``place-1.rst``, ``route-1.rst`` (first routed layout, sign-off of the layout
groups, congestion map), ``signoff-1.rst`` (run sign-1, the first
``make signoff`` from a clean checkout), ``signoff-2.rst`` (run sign-2, the
hold ECO stage and the whole sign-off run with ``--record``, SIGNOFF OPEN
with only ``rtl`` open). Setup and hold of route-1, sign-1 and sign-2 are
sign-off's, with extracted parasitics; hold is the worst over the corners
(fast). DRC is the router's marker count; the kit's DRC was clean on all
three. ``signoff.csv`` holds sign-2's figures.
