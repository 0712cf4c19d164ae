015 Release 1.0.1 timed at 909 ps
=================================

Before any change for the 1.1 GHz grade, the routed layout of release 1.0.1
(run 014, built from commit 3b0c627) was timed under the grade's constraints
(``constraints/lander_pucch_1100_func.sdc``, with ``clk_core`` at 909 ps,
port budgets of 364 and 409 ps and the crossing bound at 909 ps) by
``signoff run signoff/lander_pucch_1100.toml --only slack`` on 8 threads, in
4 minutes. Nothing else was judged in this run.

Results
-------

.. code-block:: text

   fail setup/func/SS: -0.0456 ns (at least 0), lane_detector.lane.derotation_rotator.rotated[52]$_DFF_P_/QN
        to lane_detector.detector.term_qq[1][27]$_DFF_P_/D; 388 of 28616 endpoints miss, by 7.107 ns in all
   figures: period_ns=0.909 setup_slack_ns=-0.0456 hold_slack_ns=0.007013

Setup fails only in func mode at SS. TT (+83.9 ps) and FF (+98.4 ps) meet
setup, hold is unchanged (+7.0 ps at FF), and shift mode is untouched by
the grade. The 388 failing endpoints, grouped by the unit and register of
their start and end, are all inside the lane and detector and the
despreader. Each group must gain at least its worst slack.

.. list-table::
   :header-rows: 1

   * - Group (start to end)
     - Endpoints
     - Worst slack (ps)
   * - lane's derotation rotator to the detector's terms (``term_ii``,
       ``term_iq``, ``term_qi``, ``term_qq``)
     - 88
     - -45.6
   * - detector's ``context_ring`` to ``coherent_real``, ``coherent_imag``,
       ``coherent_shared`` and ``power`` (coherent combine)
     - 95
     - -42.5
   * - despreader's DFT scaling (``dft`` to ``dft``, ``output_channel`` to
       ``dft``) and energies
     - 28
     - -40.2
   * - lane's NCO outputs (``derotation_cosine``, ``derotation_sine``,
       ``cover_cosine``, ``cover_sine``, ``cover_row``) into its rotators
     - 61
     - -38.4
   * - lane's discriminator (``previous_ring`` and ``cover_rotator`` to
       ``discriminator_*``)
     - 53
     - -37.6
   * - detector's ``estimate`` to ``coherent_shared``
     - 18
     - -34.6
   * - tracking loop products (``loop_sine``, ``loop_cosine`` to
       ``loop_product_*``), ``frequency_ring`` to ``loop_sum``
     - 12
     - -23.9
   * - detector's decision (``decision_energy``, ``coherence_scaled`` to
       ``coherence_bound``), ``power`` to ``channel_power``, the terms and
       accumulate flags into ``context_ring``, ``context_ring`` to
       ``estimate`` and ``half_energy``
     - 33
     - -22.7

The ports, the SRAM reads and the crossings all meet the grade on this
layout, at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at 909 ps (ps)
   * - ``rpt_tready`` to the report path's output word
     - +37.3
   * - ``re_tlast`` to ``re_tready``
     - +57.0
   * - frequency SRAM read data to the derotation NCO
     - +51.1
   * - ``ring_node.address`` to the register file's entry gates (crossing
       bound of 909 ps)
     - +37.7

Diagnosis
---------

No group misses by more than 46 ps, about 5% of the period. The worst path,
the rotator's output into the detector's ``term_qq`` product, is a
multiplier of 28 cells, half of them LVT full adders and majority gates,
so faster cells alone may cover the miss. The layout was synthesized
and closed for 1,000 ps, so synthesis and repair stopped where 1,000 ps was
met. The next run synthesizes and closes the same RTL at 909 ps, before any
register stage is planned (run 016).
