Metal-only change scripts
=========================

The scripts under ``release-1.2/`` made release 1.2 as a metal-only change of
its routed base: the edits on spare cells and revision ties, the route of the
changed nets, the splice of their wires into the edited layout, the finish,
and the comparison of the changed layout with its base with its test on
broken copies. They keep their paths in the tree of commit f4f421e (tag 1.2),
where ``make finish`` builds the base and then runs them; run them there.

Later releases are built in one step from their RTL, so neither the Makefile
nor the landing test of this tree runs them. They stay as the worked example of
a metal-only change on this block's spares and ties.
