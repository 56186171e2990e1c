Interpolation boundaries
========================

The update engine forms *v* in three truncating steps (*Ramie interface*, Update pass): the
top and bottom rows across azimuth (``>>> 11``) and the step across elevation (``>>> 13``).
A fault that adds one unit below the shift of a step changes *v* only at a map point where
the product below that shift is all ones, at most 1 in 2,048 or 1 in 8,192 of the
fractions. The nine runs that the bench had before ``test=interpolation`` pass with each of
the three faults below, so none of those faults reaches a DAC word in them.

``test=interpolation`` (``model/gen_cases.py``, ``interpolation``) loads random RCS maps over
the full 16-bit range and places each reflector on such a point. For the elevation step it
takes a random azimuth fraction with an odd difference ``bottom - top`` of the wanted sign
and sets ``fe`` to minus its inverse modulo 8,192. For a row it sets ``fa`` to minus the
inverse of the row's odd difference modulo 2,048. The generator keeps only points where one
unit added below the step gives *v* + 1, and a GAIN at which *v* + 1 gives another gain
word. The six kinds (each step, with a positive or a negative difference) rotate over the
reflectors in four rounds of points, one for each bank parity of P00, with two chirps per
round. Each reflector's Doppler is an odd multiple of an eighth of a turn per sample, so the
run uses few sine words and keeps its table load short: the run ends at 569 us of
simulated time with two lanes and at 812 us with three (the generator's summary lines).

Runs
----

bench-interpolation is ``signoff run signoff/ramie.toml --only
lock,design,bench,coverage,mutants`` on the commit that adds the run. The three fault runs
are ``signoff run signoff/ramie.toml --only bench`` in a copy of the same tree whose
``rtl/upd_engine.sv`` has one line changed, and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - change to ``rtl/upd_engine.sv``
     - result
   * - bench-interpolation
     - none
     - BENCH PASS in all ten runs; ``test=interpolation`` 11.5 periods at an adc_clk lead
       of 10.435 ns, spread 0 over 9 chirps; the mutants check catches 27 of 30 and 16 of
       20, with the survivors 2, 4, 20, 91, 93, 96 and 100 of ``signoff/pending``
   * - fault-elevation
     - line 475, ``m1_c <= {top, 13'd0}`` made ``{top, 13'd1}`` (one unit below the
       elevation step)
     - ``test=interpolation`` fails at DAC word 15,260: I -2061 Q 5993 fits neither the
       previous stream, zero, nor any alignment; the other nine runs pass
   * - fault-top
     - line 465, ``{2'b00, p00, 11'd0}`` made ``{2'b00, p00, 11'd1}`` (one unit below the
       top row's step)
     - ``test=interpolation`` fails at DAC word 15,261; the other nine runs pass
   * - fault-bottom
     - line 470, ``{2'b00, p01, 11'd0}`` made ``{2'b00, p01, 11'd1}`` (one unit below the
       bottom row's step)
     - ``test=interpolation`` fails at DAC word 15,264; the other nine runs pass

fault-elevation-ramie9 is ``signoff run signoff/ramie9.toml --only bench`` in a copy
made by ``make ramie9-source`` whose generated ``build/ramie9/src/rtl/upd_engine.sv`` has the
change of fault-elevation: ``test=interpolation`` fails at DAC word 21,423 (I -2268 Q
-6430), and the other eleven runs pass. The top and bottom faults were not run on the
derivative.

The patched copies of both ECOs and the derivative (``make clip-source``, ``trig-source`` and
``ramie9-source``) generate the run from their own models, and their benches pass it
(``signoff run ... --only lock,design,bench``: 16, 17 and 17 items passed, the run at 11.5
periods in each). The faults were not run on the ECO copies.

Run time
--------

In the CI dry run of commit 4031202 (``.ci/run`` on a clean clone),
``test=interpolation`` took 0.9 s of wall time on the base, whose ten runs took 20.3 s, and
1.7 s on the derivative, whose twelve runs took 42.2 s together (40.5 s without it;
``test=dr2_tables`` alone took 13.9 s). ``signoff`` notes that the derivative's runs are
over the 40 s it advises, which makes its gate-level and mutant checks slower. The
derivative's bench is not shortened here.
