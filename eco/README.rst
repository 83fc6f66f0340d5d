Functional ECOs
===============

A change that is asked for after the freeze is kept here as a patch, ``NAME.patch``, against the frozen RTL
or bench (``patch -p1`` from the project's root). The frozen sources and scripts are never edited for it.

.. code-block:: text

   make eco-rob_port ECO=NAME            # build/eco/NAME: patched sources, synthesis, ECO layout and GDS
   make signoff-eco-rob_port ECO=NAME    # sign-off of that layout with signoff/rob_port.eco.toml

The ECO's synthesis is given the frozen layout's scan flops, chains and lockup latches by register name,
and the router then takes it into the frozen routed partition. Only the changed logic is placed and
routed again, and the timing ECO and finish stages follow. A name without a patch is an empty ECO. It
gives back the frozen partition exactly: on the partition of commit ``f7d05ea`` the final DEF of
``make eco-rob_port ECO=none`` had the md5 of ``build/rob_port/final.def``, the router took no cell in or
out, and sign-off's frozen check passed with no cell added, removed, resized or moved.

Sign-off of an ECO compares its final layout with the frozen routed layout and requires the same ports,
pin shapes, pin order and outline, with the partition's limits.
