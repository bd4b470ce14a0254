R44 Release 2.1's layout read at 800 ps
=======================================

Release 2.1's compact derivative was rebuilt in the main tree at commit 44f12ee with ``make VARIANT=compact handoff
pictures`` (6 threads). Its final DEF is byte for byte the one of run R36 (SHA-256 36b480ae…), and its LEF became the
reference of release 2.3 (``tests/cases/release_2.1``). The routed database was then timed in functional mode at SS
with the fast grade's constraints on its extracted parasitics, with ``make VARIANT=compact reading`` of commit afe1740
(``READ_PERIOD=800``, once with ``READ_MARGIN=0`` and once with 20 ps):

.. code-block:: text

   period_ps 800  margin_ps 0  endpoints 171  worst_ps -23.7  tns_ps -1346.3
   u_win_skid.skid_data 74 -23.7 90.5 99.8 99.6 125.8
   u_win_skid.out_data 66 -22.0 88.5 100.7 100.4 128.2
   g_group.u_sad_group.g_column.u_column.accumulator 3 -10.6 31.6 116.6 1.1 2.4
   u_cost_select.u_minimum_gate.u_icg 1 -9.6 185.0 185.0 4.6 4.6
   u_search_ctl.search_entry 2 -7.8 144.9 145.0 38.6 38.9

With a 20 ps margin 263 endpoints are listed. On the skid's worst paths the clock reaches the launching registers
of the window writer 45.8 ps (``skid_data``) and 49.9 ps (``out_data``) later than the capturing ones, and hold
buffers add 76.6 and 52.0 ps at the register's data input. The worst path runs from
``u_win_writer.newest_column[24]`` through 20 cells, of which the last four are hold buffers (96 ps), to
``u_win_skid.skid_data[46]``. The other classes carry no hold buffers.

=============================================  ========  ========  ========  ==========  ===========
Register                                       Failing   Under     Worst     Launch      Hold buffers
                                                         20 ps               less
                                                                             capture
=============================================  ========  ========  ========  ==========  ===========
``u_win_skid.skid_data``                       74        97        -23.7     45.8 ps     76.6 ps
``u_win_skid.out_data``                        66        88        -22.0     49.9 ps     52.0 ps
SAD column accumulators                        3         7         -10.6     33.4 ps     0
``u_cost_select`` (gate, raster, cost, valid)  17        17        -9.6      43 to 116   0
``u_search_ctl.search_entry``                  2         2         -7.8      45.3 ps     0
``u_win_writer`` (place state, write address)  9         29        -6.9      35 to 41    0
=============================================  ========  ========  ========  ==========  ===========

The design review (section 6, CF-1) asked which check the skid's hold buffers serve. A second reading at commit
3a26063 timed the same database at FF for hold (``READ_VIEW=func-fast``, 15 ps margin) and listed the window pins'
own paths to the skid's inputs in both views:

.. code-block:: text

   setup, SS, 800 ps:  u_win_skid.out_data[116]$_DFFE_PP_/D  required 988.8  actual 945.0  slack 43.9 (MET)
   hold, FF:           u_win_skid.skid_data[1]$_DFFE_PP_/D   required 188.2  actual 204.7  slack 16.5 (MET)

The window pins reach the skid's inputs through the same buffers, with +16.5 ps of hold at FF and +43.9 ps of setup
at 800 ps, so the buffers serve the pins' hold and the pins' side has room for them. The worst hold endpoints at FF
are a column's row sum (+8.6 ps), the APB bridge's core registers and the window writer's column places. 1,025
endpoints lie under 15 ps at FF.

The readings decided specification section 16: the layout is built at 800 ps from the floorplan on, and its hold
repairs keep setup slack where they place buffers. The congestion report is release 2.1's and was not read again.
Shift mode was not read.
