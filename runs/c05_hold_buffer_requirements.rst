C05: where the top's hold buffers come from, on the layout of R15
==================================================================

``make check-cells-top`` on R15's build counts the top's 1,789 hold buffers
(156.1 um2, 6.82% of its cell area) by the ends of the paths that they
serve. The largest classes:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Buffers
     - Area (um2)
   * - ``bus_in`` ports to the first bus stage (``u_bus_west``), both halves
       of the path
     - 1,102
     - 101.4
   * - AXI4 ports to the R register (``u_axi_r``), both halves
     - 280
     - 21.1
   * - logic to logic inside the top
     - 126
     - 10.3
   * - logic to the spine's column registers (``g_column``)
     - 107
     - 9.0
   * - logic to the first request tree nodes (``g_node1``)
     - 64
     - 5.1
   * - partition outputs to logic and to core ports
     - 38
     - 3.6

The bus ports hold two thirds of the buffers. We read one path of each port
class at FF on the extracted final database, with the constraints read again
on the extracted wires as the sign-off reads them::

    bus_in[100] to u_bus_west.q[100], hold at FF
      353.9  clock network delay (propagated)      reference register, early derate
      374.6  input33/Y (BUFx4_ASAP7_75t_R)
      402.2  hold12419/Y (HB3xp67_ASAP7_75t_R)
      437.4  hold12420/Y (HB4xp67_ASAP7_75t_R)
      393.4  clock network delay (propagated)      capturing register, late derate
       42.4  slack (MET)

    m_axi_rdata[5] to u_axi_r.beat_data[5], hold at FF
      353.9  clock network delay (propagated)
      381.1  input2660/Y (BUFx4_ASAP7_75t_R)
      415.1  hold13305/Y (HB3xp67_ASAP7_75t_R)
      439.5  hold13306/Y (HB2xp67_ASAP7_75t_R)
      394.2  clock network delay (propagated)
       30.9  slack (MET)

Without derates the reference register and ``u_bus_west.q[100]`` are clocked
372.5 ps and 374.7 ps after ``clk`` at FF, so the port registers are
balanced. The 39.5 ps between launch and capture come from the 5% derates
on about 375 ps of shared latency. With 8 ps of uncertainty and the flop's
hold time of -6.3 ps, a port input needs about 41 ps of delay at FF, and its
port buffer gives 18 ps of it. The two hold cells give 63 ps, and the path
keeps 42.4 ps of hold slack, so about half of the bus class's delay, and of
its 101.4 um2, lies beyond the requirement. The cells were placed at the
clock tree and global-route stages on estimated wires (finding R3-23). The
ECO's trim leaves them, because the bus paths keep 57.5 ps of setup at SS,
over its 30-ps bound. The AXI4 inputs, which the trim reaches, keep 30.9 ps.

The requirement of every port class is therefore the derate on the latency
that the port registers share with their reference, about 10% of 375 ps at
FF. A clock structure that clocks the port registers with less latency
lowers it in proportion, and a trim
without the setup bound would take about half of the bus class now. Neither
was tried in this run. The logic-to-logic and column classes were not traced.
