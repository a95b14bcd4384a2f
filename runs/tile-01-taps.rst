Tile 01: prototype length from the first synthesis
==================================================

The first synthesis of the full tile at 25 taps (``make tile-synth``, LVT and
SLVT at the slow corner, no buffers) came out 34% over the planned 22,000
cells. The same RTL was synthesized at 21 and 19 taps by changing ``TAPS`` in
the package alone.

=====  ===========  =======  ================
Taps   Tile cells   Flops    Cell area (um2)
=====  ===========  =======  ================
25     29,530       2,308    3,724
21     26,405       2,143    3,330
19     24,891       2,033    3,120
=====  ===========  =======  ================

From ``synth_stat.txt`` at 25 taps::

    29530 3.72E+03 cells
    Chip area for module '\txm_tile': 3724.213140

The ASAP7 flops have only an inverted output, which leaves about 3,400
inverters, and the shaper's products and trees take most of the rest. We set
``TAPS`` to 19, the odd length nearest 22,000 cells. Each output then uses 6 or
7 taps and a tile takes 3 symbols from each neighbour. The model, the vectors
and both benches follow the package.

After the coefficient bus register (see Tile 02) the 19-tap tile synthesizes to
24,833 cells. Not checked here: the spectral quality of a 19-tap prototype,
which the coefficients alone decide.
