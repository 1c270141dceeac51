.. Written by scripts/pinout.tcl (make pinout) from build/flow/13_final.odb and flow/settings.tcl. Edit the script, not this file.

Lanesboro-HLC pinout
====================

Lanesboro-HLC has 76 pads on a die of 2496 um by 2496 um, 21 on the north side, 21 on the east side, 15 on the south side and 19 on the west side. This pinout was written by ``scripts/pinout.tcl`` from the final database ``build/flow/13_final.odb``, which the script holds to the pad order of the floorplan settings.

North and south pads are listed from west to east, east and west pads from south to north. Bond pad centres are in um from the lower left corner of the die. Every signal pad switches its pin on IOVDD and IOVSS and meets the core on VDD and VSS, and each supply pad feeds the domain named beside it.

The last three columns give the use of each pin in the three timed modes. Scan chain pins are those of the stitch settings, checked against the scan-out multiplexers of ``lanesboro_core``, and held test pins follow the case analysis of each mode's constraints.

North side
----------

===  ===========================  =====================  =========  =======================  ===========  ======  ======  ========================================  =================  =======
No.  Pad                          Signal                 Direction  Cell                     Domain       x (um)  y (um)  func                                      shift              bist
===  ===========================  =====================  =========  =======================  ===========  ======  ======  ========================================  =================  =======
1    ``u_pad_iovdd_north``        ``IOVDD``              power      ``sg13g2_IOPadIOVdd``    IOVDD/IOVSS  368     2391    pad ring supply                           as func            as func
2    ``u_pad_vdd_north``          ``VDD``                power      ``sg13g2_IOPadVdd``      VDD/VSS      456     2391    core supply                               as func            as func
3    ``u_pad_vss_north``          ``VSS``                ground     ``sg13g2_IOPadVss``      VDD/VSS      544     2391    core ground                               as func            as func
4    ``u_pad_iovss_north``        ``IOVSS``              ground     ``sg13g2_IOPadIOVss``    IOVDD/IOVSS  632     2391    pad ring ground                           as func            as func
5    ``u_pad_band_a_ctl_load``    ``band_a_ctl_load``    out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  720     2391    commits the control word                  scan out, chain 1  as func
6    ``u_pad_band_a_ctl_data``    ``band_a_ctl_data``    out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  808     2391    control word, most significant bit first  scan out, chain 0  as func
7    ``u_pad_band_a_ctl_clk``     ``band_a_ctl_clk``     out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  896     2391    control clock, clk / 6                    not used           as func
8    ``u_pad_band_a_sample_clk``  ``band_a_sample_clk``  out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  984     2391    sample clock, clk / 18                    not used           as func
9    ``u_pad_band_a_sample_iq``   ``band_a_sample_iq``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1072    2391    high during the I word                    not used           as func
10   ``u_pad_band_a_sample_11``   ``band_a_sample[11]``  in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1160    2391    sample word, bit 11                       not used           as func
11   ``u_pad_band_a_sample_10``   ``band_a_sample[10]``  in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1248    2391    sample word, bit 10                       not used           as func
12   ``u_pad_band_a_sample_9``    ``band_a_sample[9]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1336    2391    sample word, bit 9                        not used           as func
13   ``u_pad_band_a_sample_8``    ``band_a_sample[8]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1424    2391    sample word, bit 8                        not used           as func
14   ``u_pad_band_a_sample_7``    ``band_a_sample[7]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1512    2391    sample word, bit 7                        not used           as func
15   ``u_pad_band_a_sample_6``    ``band_a_sample[6]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1600    2391    sample word, bit 6                        not used           as func
16   ``u_pad_band_a_sample_5``    ``band_a_sample[5]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1688    2391    sample word, bit 5                        not used           as func
17   ``u_pad_band_a_sample_4``    ``band_a_sample[4]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1776    2391    sample word, bit 4                        not used           as func
18   ``u_pad_band_a_sample_3``    ``band_a_sample[3]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1864    2391    sample word, bit 3                        not used           as func
19   ``u_pad_band_a_sample_2``    ``band_a_sample[2]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1952    2391    sample word, bit 2                        scan in, chain 2   as func
20   ``u_pad_band_a_sample_1``    ``band_a_sample[1]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2040    2391    sample word, bit 1                        scan in, chain 1   as func
21   ``u_pad_band_a_sample_0``    ``band_a_sample[0]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2128    2391    sample word, bit 0                        scan in, chain 0   as func
===  ===========================  =====================  =========  =======================  ===========  ======  ======  ========================================  =================  =======

East side
---------

===  ===========================  =====================  =========  =======================  ===========  ======  ======  ========================================  =================  =======
No.  Pad                          Signal                 Direction  Cell                     Domain       x (um)  y (um)  func                                      shift              bist
===  ===========================  =====================  =========  =======================  ===========  ======  ======  ========================================  =================  =======
1    ``u_pad_iovss_east``         ``IOVSS``              ground     ``sg13g2_IOPadIOVss``    IOVDD/IOVSS  2391    368     pad ring ground                           as func            as func
2    ``u_pad_vss_east``           ``VSS``                ground     ``sg13g2_IOPadVss``      VDD/VSS      2391    456     core ground                               as func            as func
3    ``u_pad_vdd_east``           ``VDD``                power      ``sg13g2_IOPadVdd``      VDD/VSS      2391    544     core supply                               as func            as func
4    ``u_pad_iovdd_east``         ``IOVDD``              power      ``sg13g2_IOPadIOVdd``    IOVDD/IOVSS  2391    632     pad ring supply                           as func            as func
5    ``u_pad_band_b_ctl_load``    ``band_b_ctl_load``    out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  2391    720     commits the control word                  scan out, chain 3  as func
6    ``u_pad_band_b_ctl_data``    ``band_b_ctl_data``    out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  2391    808     control word, most significant bit first  scan out, chain 2  as func
7    ``u_pad_band_b_ctl_clk``     ``band_b_ctl_clk``     out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  2391    896     control clock, clk / 6                    not used           as func
8    ``u_pad_band_b_sample_clk``  ``band_b_sample_clk``  out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  2391    984     sample clock, clk / 18                    not used           as func
9    ``u_pad_band_b_sample_iq``   ``band_b_sample_iq``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2391    1072    high during the I word                    not used           as func
10   ``u_pad_band_b_sample_11``   ``band_b_sample[11]``  in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2391    1160    sample word, bit 11                       not used           as func
11   ``u_pad_band_b_sample_10``   ``band_b_sample[10]``  in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2391    1248    sample word, bit 10                       not used           as func
12   ``u_pad_band_b_sample_9``    ``band_b_sample[9]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2391    1336    sample word, bit 9                        not used           as func
13   ``u_pad_band_b_sample_8``    ``band_b_sample[8]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2391    1424    sample word, bit 8                        not used           as func
14   ``u_pad_band_b_sample_7``    ``band_b_sample[7]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2391    1512    sample word, bit 7                        not used           as func
15   ``u_pad_band_b_sample_6``    ``band_b_sample[6]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2391    1600    sample word, bit 6                        not used           as func
16   ``u_pad_band_b_sample_5``    ``band_b_sample[5]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2391    1688    sample word, bit 5                        not used           as func
17   ``u_pad_band_b_sample_4``    ``band_b_sample[4]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2391    1776    sample word, bit 4                        not used           as func
18   ``u_pad_band_b_sample_3``    ``band_b_sample[3]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2391    1864    sample word, bit 3                        not used           as func
19   ``u_pad_band_b_sample_2``    ``band_b_sample[2]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2391    1952    sample word, bit 2                        scan in, chain 5   as func
20   ``u_pad_band_b_sample_1``    ``band_b_sample[1]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2391    2040    sample word, bit 1                        scan in, chain 4   as func
21   ``u_pad_band_b_sample_0``    ``band_b_sample[0]``   in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  2391    2128    sample word, bit 0                        scan in, chain 3   as func
===  ===========================  =====================  =========  =======================  ===========  ======  ======  ========================================  =================  =======

South side
----------

===  =======================  ===============  =========  =======================  ===========  ======  ======  ==============================  ========================================  ===========================
No.  Pad                      Signal           Direction  Cell                     Domain       x (um)  y (um)  func                            shift                                     bist
===  =======================  ===============  =========  =======================  ===========  ======  ======  ==============================  ========================================  ===========================
1    ``u_pad_iovdd_south_0``  ``IOVDD``        power      ``sg13g2_IOPadIOVdd``    IOVDD/IOVSS  401     105     pad ring supply                 as func                                   as func
2    ``u_pad_vdd_south_0``    ``VDD``          power      ``sg13g2_IOPadVdd``      VDD/VSS      522     105     core supply                     as func                                   as func
3    ``u_pad_vss_south_0``    ``VSS``          ground     ``sg13g2_IOPadVss``      VDD/VSS      643     105     core ground                     as func                                   as func
4    ``u_pad_rst_n``          ``rst_n``        in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  764     105     asynchronous reset, active low  drives every asynchronous reset directly  as func
5    ``u_pad_scan_mode``      ``scan_mode``    in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  885     105     held low                        held high                                 held low
6    ``u_pad_scan_enable``    ``scan_enable``  in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1006    105     held low                        held high, scan enable                    held low
7    ``u_pad_iovss_south_0``  ``IOVSS``        ground     ``sg13g2_IOPadIOVss``    IOVDD/IOVSS  1127    105     pad ring ground                 as func                                   as func
8    ``u_pad_clk``            ``clk``          in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1248    105     core clock                      shift clock, chains 0 to 6                as func
9    ``u_pad_iovdd_south_1``  ``IOVDD``        power      ``sg13g2_IOPadIOVdd``    IOVDD/IOVSS  1369    105     pad ring supply                 as func                                   as func
10   ``u_pad_bist_enable``    ``bist_enable``  in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  1490    105     held low                        low                                       held high, runs memory BIST
11   ``u_pad_bist_done``      ``bist_done``    out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  1611    105     low                             scan out, chain 4                         BIST finished
12   ``u_pad_bist_fail``      ``bist_fail``    out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  1732    105     low                             scan out, chain 5                         a memory failed BIST
13   ``u_pad_vdd_south_1``    ``VDD``          power      ``sg13g2_IOPadVdd``      VDD/VSS      1853    105     core supply                     as func                                   as func
14   ``u_pad_vss_south_1``    ``VSS``          ground     ``sg13g2_IOPadVss``      VDD/VSS      1974    105     core ground                     as func                                   as func
15   ``u_pad_iovss_south_1``  ``IOVSS``        ground     ``sg13g2_IOPadIOVss``    IOVDD/IOVSS  2095    105     pad ring ground                 as func                                   as func
===  =======================  ===============  =========  =======================  ===========  ======  ======  ==============================  ========================================  ===========================

West side
---------

===  ========================  ===================  =========  =======================  ===========  ======  ======  ================================  ====================  =======
No.  Pad                       Signal               Direction  Cell                     Domain       x (um)  y (um)  func                              shift                 bist
===  ========================  ===================  =========  =======================  ===========  ======  ======  ================================  ====================  =======
1    ``u_pad_vdd_west_0``      ``VDD``              power      ``sg13g2_IOPadVdd``      VDD/VSS      105     376     core supply                       as func               as func
2    ``u_pad_vss_west_0``      ``VSS``              ground     ``sg13g2_IOPadVss``      VDD/VSS      105     472     core ground                       as func               as func
3    ``u_pad_iovdd_west``      ``IOVDD``            power      ``sg13g2_IOPadIOVdd``    IOVDD/IOVSS  105     568     pad ring supply                   as func               as func
4    ``u_pad_host_tx_valid``   ``host_tx_valid``    out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  105     664     frames the nibbles to the host    not used              as func
5    ``u_pad_host_tx_data_3``  ``host_tx_data[3]``  out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  105     760     nibble to the host, bit 3         not used              as func
6    ``u_pad_host_tx_data_2``  ``host_tx_data[2]``  out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  105     856     nibble to the host, bit 2         not used              as func
7    ``u_pad_host_tx_data_1``  ``host_tx_data[1]``  out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  105     952     nibble to the host, bit 1         scan out, chain 6     as func
8    ``u_pad_host_tx_data_0``  ``host_tx_data[0]``  out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  105     1048    nibble to the host, bit 0         scan out, chain 7     as func
9    ``u_pad_host_tx_clk``     ``host_tx_clk``      out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  105     1144    host_rx_clk forwarded             not used              as func
10   ``u_pad_host_rx_ready``   ``host_rx_ready``    out        ``sg13g2_IOPadOut16mA``  IOVDD/IOVSS  105     1240    the host may start a packet       not used              as func
11   ``u_pad_vdd_west_1``      ``VDD``              power      ``sg13g2_IOPadVdd``      VDD/VSS      105     1336    core supply                       as func               as func
12   ``u_pad_vss_west_1``      ``VSS``              ground     ``sg13g2_IOPadVss``      VDD/VSS      105     1432    core ground                       as func               as func
13   ``u_pad_host_rx_clk``     ``host_rx_clk``      in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  105     1528    host link clock                   shift clock, chain 7  as func
14   ``u_pad_host_rx_valid``   ``host_rx_valid``    in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  105     1624    frames the nibbles from the host  not used              as func
15   ``u_pad_host_rx_data_3``  ``host_rx_data[3]``  in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  105     1720    nibble from the host, bit 3       not used              as func
16   ``u_pad_host_rx_data_2``  ``host_rx_data[2]``  in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  105     1816    nibble from the host, bit 2       not used              as func
17   ``u_pad_host_rx_data_1``  ``host_rx_data[1]``  in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  105     1912    nibble from the host, bit 1       scan in, chain 6      as func
18   ``u_pad_host_rx_data_0``  ``host_rx_data[0]``  in         ``sg13g2_IOPadIn``       IOVDD/IOVSS  105     2008    nibble from the host, bit 0       scan in, chain 7      as func
19   ``u_pad_iovss_west``      ``IOVSS``            ground     ``sg13g2_IOPadIOVss``    IOVDD/IOVSS  105     2104    pad ring ground                   as func               as func
===  ========================  ===================  =========  =======================  ===========  ======  ======  ================================  ====================  =======
