Tyrone-TXM interface
====================

This is what the chip sees of Tyrone-TXM at its ports and registers. The
behaviour behind it is in *Tyrone-TXM specification*. Every port is sampled or
launched by a register on the clock given below, at the rising edge.

Ports
-----

=======================  =====  ===========  =========================================================
Port                     Dir    Clock        Use
=======================  =====  ===========  =========================================================
``clk``                  in                  core clock, 1.0 GHz
``reg_phase``            in     ``clk``      high in the core cycle before each rising edge of the
                                             chip's register clock
``core_rst_n``           in     ``clk``      core datapath reset, synchronous, active low
``reg_rst_n``            in     ``reg_clk``  configuration reset, synchronous, active low
``s_axis_tdata[495:0]``  in     ``clk``      beat from the FEC encoder
``s_axis_tvalid``        in     ``clk``
``s_axis_tready``        out    ``clk``      registered
``dac_data[3071:0]``     out    ``clk``      samples, registered
``dac_valid``            out    ``clk``      registered, no back-pressure
``s_axil_*``             both   ``reg_clk``  AXI4-Lite slave, 12-bit byte address, 32-bit data
``scan_en``              in                  shift enable and clock-gate test enable
``scan_mode``            in                  static; register domain on ``clk``
``scan_in[7:0]``         in     ``clk``      chain inputs
``scan_out[7:0]``        out    ``clk``      chain outputs
=======================  =====  ===========  =========================================================

The AXI4-Lite port has ``awaddr[11:0]``, ``awvalid``, ``awready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``,
``bvalid``, ``bready``, ``araddr[11:0]``, ``arvalid``, ``arready``,
``rdata[31:0]``, ``rresp[1:0]``, ``rvalid`` and ``rready``, all with the prefix
``s_axil_``. It has no protection signals.

Stream layout. ``s_axis_tdata[248 p + 4 j + 3 : 248 p + 4 j]`` is data symbol
``j`` (0 to 61) of polarization ``p`` (0 for X, 1 for Y).

Sample layout. Sample ``m`` (0 to 95, in time order) of quadrature ``a`` (0 for
I, 1 for Q) of polarization ``p`` is
``dac_data[8 x + 7 : 8 x]`` with ``x = 192 p + 96 a + m``, in two's complement.
``dac_valid`` is high for every cycle of a running line and low otherwise.

Register clock
--------------

``reg_clk`` rises at the core edges that follow a cycle with ``reg_phase`` high,
which are the rising edges of the chip's own register clock, once
``reg_phase`` has alternated for two cycles. Every
``s_axil_*`` signal and ``reg_rst_n`` is sampled at a rising edge of
``reg_clk``, and every AXI4-Lite output changes only there.

Registers
---------

Addresses are byte addresses. Accesses are whole words and ``wstrb`` is
ignored. An access with address bits [1:0] not zero gets SLVERR, with read
data 0, and changes nothing. Reserved bits read 0 and ignore writes.

=======  ============  =======  ==========  ===================================================
Offset   Name          Bits     Reset       Use
=======  ============  =======  ==========  ===================================================
0x000    CTRL          [0]      0           ENABLE: the line may run
                       [1]      0           APPLY: write 1 to request a swap, reads 1 until every
                                            tile has switched; writing 0 has no effect
0x004    SHIFT         [3:0]    0           shadow rounding shift
0x008    STATUS        [0]      0           RUNNING (read only)
                       [15:8]   0           UNDERRUNS, idle superframes sent, wraps at 256
                                            (read only)
0x00C    PRBS_SEED     [14:0]   0x7FFF      X seed
                       [30:16]  0x7FFF      Y seed
0x040    COEF k        [9:0]    0           shadow coefficient ``h[k]``, signed, at 0x040 + 4 k
                                            for k = 0 to 18
0x100    TRAIN_X w     [31:0]   0           X training entries 8 w to 8 w + 7, entry 8 w + e in
                                            bits [4 e + 3 : 4 e], at 0x100 + 4 w, w = 0 to 7
0x120    TRAIN_Y w     [31:0]   0           Y training entries, at 0x120 + 4 w
=======  ============  =======  ==========  ===================================================

COEF reads return the shadow value, sign-extended to 32 bits. SHIFT, COEF,
TRAIN and PRBS_SEED reads return what was last written. STATUS is written by
the core and reads back its value at the edge that accepts the read. A STATUS
read accepted two or more core cycles after the edge at which the line starts
or stops, or an idle superframe begins, sees that change, and one accepted
before that edge does not. A write to STATUS gets OKAY and changes nothing. An
access to any other address gets SLVERR, with read data 0, and changes
nothing.

Transfers
---------

- When nothing blocks a request, its ready rises at the first ``reg_clk``
  edge that sees its valids, and ``bvalid`` or ``rvalid`` rises at the
  accepting edge.
- A write is accepted at the first edge at which both ``awvalid`` and
  ``wvalid`` are high and the port is ready. ``awready`` and ``wready`` rise
  together, for that edge only. The register takes the new value at that edge.
  ``bvalid`` rises after it and stays until ``bready``.
- A read is accepted at an edge with ``arvalid`` and ``arready`` high.
  ``rvalid`` rises after it with the data of that edge and stays until
  ``rready``.
- One write and one read may be outstanding at a time. A new write is not
  accepted while ``bvalid`` is high, and a new read not while ``rvalid`` is high.
- No request is accepted after the first rising edge of ``reg_clk`` at or
  after the edge at which ``reg_rst_n`` or ``core_rst_n`` is sampled low, until
  the register domain has left both resets. A request accepted at that first
  edge counts as accepted before the reset.
- A response pending when a core reset starts is still given. The register
  reset clears ``bvalid`` and ``rvalid``, so a response still pending then is
  not given.

Where requests meet
-------------------

================================================  ===========================================================
Case                                              Outcome
================================================  ===========================================================
Read and write to one address at the same edge    the read returns the value before the write
Write to SHIFT or COEF while APPLY reads 1        refused with SLVERR, nothing changes
Write of APPLY while APPLY reads 1                no second swap, the pending one completes
Write of a TRAIN word at the training edge        the training cycle sends the old word, the next superframe
                                                  the new one
Write of a TRAIN word before the training edge    the training cycle sends the new word
Write of PRBS_SEED                                the next training cycle loads the new seed
APPLY or PRBS_SEED written at a training edge     takes effect at the next training edge, as a TRAIN word
                                                  written there does
Swap pending at the edge at which the line stops  carried by that edge's cycle
ENABLE cleared and set before a training edge     the line does not stop
ENABLE cleared during a superframe                the superframe completes and the line stops at the next
                                                  training edge
Core reset during an APPLY                        the swap completes, because its flags are configuration
                                                  state
Register reset during an APPLY                    the tiles return to the reset set, APPLY reads 0
================================================  ===========================================================

Stream interface
----------------

``s_axis_tready`` does not depend on ``s_axis_tvalid``. It is low during a core
reset, while ENABLE is clear, and while the writer waits for a bank. A beat is
taken at every edge with ``s_axis_tvalid`` and ``s_axis_tready`` high, and
always reaches the output. ``s_axis_tdata`` is ignored at other edges.

Timing budgets
--------------

All budgets count from the mean clock arrival at the registers on port paths.

=====================================  ===========  ========================
Ports                                  Clock        Budget outside the block
=====================================  ===========  ========================
``s_axis_tdata``, ``s_axis_tvalid``    ``clk``      input 450 ps
``s_axis_tready``                      ``clk``      output 450 ps
``dac_data``, ``dac_valid``            ``clk``      output 500 ps
``s_axil_*`` inputs and outputs        ``reg_clk``  800 ps each way
``reg_phase``, ``core_rst_n``          ``clk``      input 500 ps
``reg_rst_n``                          ``reg_clk``  input 800 ps
=====================================  ===========  ========================

Tile ports
----------

The tile is a hardened block inside the top. Its ports are listed here for its
own bench and for integration of the tile views. ``E`` is 3 at 19 taps. A mapped
symbol is five bits, ``{q_big, q_neg, i_big, i_neg, zero}``: ``zero`` set means
I = Q = 0, otherwise each axis is +1, +3, -1 or -3 by its ``big`` and ``neg``
bits.

========================  =====  ==========================================================
Port                      Dir    Use
========================  =====  ==========================================================
``clk``                   in     core clock
``rst_n``                 in     datapath reset, a pipelined copy of ``core_rst_n``
``cfg_rst_n``             in     configuration reset, a copy of ``reg_rst_n`` in the core
                                 domain
``sym_data[31:0]``        in     lane ``l`` symbol in bits [4 l + 3 : 4 l]
``sym_fixed[7:0]``        in     lane is a pilot or training symbol
``sym_zero[7:0]``         in     lane is a zero symbol (wins over ``sym_fixed``)
``sym_swap``              in     the cycle carries the swap flag
``qsum_out[1:0]``         out    registered mod-4 sum of the data lanes' increments
``qoff_in[1:0]``          in     quadrant state before lane 0 of this tile
``coef_addr[5:0]``        in     shadow write address: 0 to 18 coefficients, 63 shift
``coef_data[9:0]``        in     coefficient, or the shift in bits [3:0]
``coef_we``               in     write strobe
``last_tile``             in     static, high on tile 7 of each column
``north_in[5E-1:0]``      in     tile ``k + 1``'s ``south_out``
``north_out[5E-1:0]``     out    mapped lanes ``8 - E`` to 7, registered
``south_in[5E-1:0]``      in     tile ``k - 1``'s ``north_out``
``south_out[5E-1:0]``     out    mapped lanes 0 to ``E - 1``, registered
``samp_i[95:0]``          out    I samples, sample ``j`` in bits [8 j + 7 : 8 j], registered
``samp_q[95:0]``          out    Q samples
``scan_in``, ``scan_en``  in     chain input and shift enable
``scan_out``              out    chain output
========================  =====  ==========================================================

Symbol ``e`` of ``north_out`` and ``south_out`` is in bits [5 e + 4 : 5 e], in
lane order. Tile ``k``'s samples are samples ``12 k`` to ``12 k + 11`` of the
polarization. The tile's latency is fixed: symbols at its input register at edge
2 give samples at its output register at edge 9.
