spare_37_0_sdfrbpq_1  Release 1.2 lost-descriptor toggle (u_smp_cdc.event_toggle[3] of the RTL) in the smp_clk domain, taken from the spares by the metal-only change. Its scan input and enable stay tied low, because stitching it would need new connections through scan pins that a metal-only change does not give safely.
spare_60_0_sdfrbpq_1  Release 1.2 first synchronizer stage of the lost-descriptor toggle into core_clk (g_event_sync[3].u_sync/meta of the RTL). It stays off the chains for the same reason as the toggle, and a chain must never end on a synchronizer's first stage.
spare_59_0_sdfrbpq_1  Release 1.2 second synchronizer stage of the lost-descriptor toggle (g_event_sync[3].u_sync/q of the RTL) in core_clk. It stays off the chains for the same reason as the toggle.
spare_52_0_sdfrbpq_1  Release 1.2 seen register of the lost-descriptor event (u_smp_cdc.event_seen[3] of the RTL) in core_clk. It stays off the chains for the same reason as the toggle. The event is held off in test mode, so capture does not see the unscanned registers.
spare_62_0_sdfrbpq_1  Release 1.2 prev register of the lost-descriptor event (u_smp_cdc.event_prev[3] of the RTL) in core_clk. It stays off the chains for the same reason as the toggle. The event is held off in test mode, so capture does not see the unscanned registers.
spare_*_sdfrbpq_1  Unused spare scan flop, one in each of the top's 97 spare clusters less the five above. Clock, data, scan enable and scan input are tied low, reset is tied high and the output is open, so it holds no logic to test. It stays off the chains so that a later metal-only change can take it without restitching.
