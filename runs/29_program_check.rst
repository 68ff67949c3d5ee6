Program check before the first stage
====================================

Release 1.3's ``make signoff`` needs an SMT solver in the ECO's patch step,
which comes after the whole build and sign-off of release 1.2, and
``make ci`` needs SymbiYosys, yosys-smtbmc and Yices for the clock-gate
proofs. Neither was listed in ``tools/README.rst``, and a machine without the
solver found out only when the patch step stopped.

Commit 98f2a5e adds the program list of ``tools/programs.mk``. Each of ``make
ci``, ``make signoff``, ``make signoff-eco1``, ``make handoff`` and ``make
handoff-eco1`` looks up the programs that it and the stages before it call
while make reads the Makefile, and stops with one line per missing program
before any rule runs. ``make tool-versions`` prints every program's path and
version, and fails when one is missing.

The check was run on a clean clone of 98f2a5e with the solver taken off the
search path: ``/usr/bin`` was replaced by a folder of links to everything in
it but ``z3`` (``/bin`` is a link to ``/usr/bin`` on this machine, so it was
dropped as well).

.. code-block:: text

   $ make signoff
   programs: z3 is not installed, needed for the SMT solver of the ECO patch's net proofs
   tools/programs.mk:89: *** make signoff stopped before its first stage; install the programs above, whose versions tools/README.rst gives.  Stop.
   exit 2
   $ make signoff-eco1
   programs: z3 is not installed, needed for the SMT solver of the ECO patch's net proofs
   tools/programs.mk:89: *** make signoff-eco1 stopped before its first stage; install the programs above, whose versions tools/README.rst gives.  Stop.
   exit 2
   $ make handoff-eco1
   programs: z3 is not installed, needed for the SMT solver of the ECO patch's net proofs
   tools/programs.mk:89: *** make handoff-eco1 stopped before its first stage; install the programs above, whose versions tools/README.rst gives.  Stop.
   exit 2
   $ make tool-versions
   ...
   z3: not installed
   ...
   exit 2

Make ran no rule for the three stopped goals, since the check runs while the
Makefile is read. ``make handoff`` of
release 1.2 calls no solver, so it went ahead in the same clone and built
the frozen layouts. Without a sign-off run before it, it reported the missing
parasitics, timing views and constraints and ended with ``check_handoff: 7
passed, 16 failed``, which is its expected outcome in that order.

Two further bad inputs were given to ``make -n ci`` in the working tree:
``PYTHON=/usr/bin/false`` was reported as older than 3.11, and
``YOSYS=noyosys`` as not installed, both on the same call, which then
stopped. With every program present, ``make tool-versions`` printed the
versions that ``tools/README.rst`` lists and exited 0.

Not checked: the kit and the flow scripts' platform files, which are data,
and the programs that the sign-off command finds for itself beyond those that
a block on this kit uses.
