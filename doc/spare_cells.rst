.. Written by 'make spare-table' with scripts/spare_table.py from final.def.

.. list-table::
   :header-rows: 1

   * - Island
     - Region
     - Centre x (um)
     - Centre y (um)
     - Cells
     - Taken
   * - 00
     - strip
     - 13.7
     - 9.1
     - 16
     - none
   * - 01
     - strip
     - 39.1
     - 9.1
     - 16
     - none
   * - 02
     - strip
     - 64.5
     - 9.1
     - 16
     - spare_02_inv_2, spare_02_nor2_1
   * - 03
     - strip
     - 89.8
     - 9.1
     - 16
     - spare_03_aoi22_1, spare_03_nand2_1
   * - 04
     - strip
     - 115.1
     - 9.3
     - 16
     - none
   * - 05
     - strip
     - 140.4
     - 9.1
     - 16
     - none
   * - 06
     - strip
     - 165.9
     - 9.1
     - 16
     - none
   * - 07
     - strip
     - 191.2
     - 9.2
     - 16
     - none
   * - 08
     - strip
     - 13.8
     - 25.7
     - 16
     - none
   * - 09
     - strip
     - 39.2
     - 25.6
     - 16
     - none
   * - 10
     - strip
     - 64.4
     - 25.6
     - 16
     - none
   * - 11
     - strip
     - 89.8
     - 25.6
     - 16
     - none
   * - 12
     - strip
     - 115.2
     - 25.6
     - 16
     - none
   * - 13
     - strip
     - 140.5
     - 25.5
     - 16
     - none
   * - 14
     - strip
     - 165.9
     - 25.6
     - 16
     - none
   * - 15
     - strip
     - 191.3
     - 25.7
     - 16
     - none
   * - 16
     - strip
     - 13.8
     - 41.8
     - 16
     - none
   * - 17
     - strip
     - 39.2
     - 41.8
     - 16
     - none
   * - 18
     - strip
     - 64.5
     - 41.7
     - 16
     - none
   * - 19
     - strip
     - 89.8
     - 42.0
     - 16
     - none
   * - 20
     - strip
     - 115.2
     - 41.8
     - 16
     - none
   * - 21
     - strip
     - 140.5
     - 41.8
     - 16
     - none
   * - 22
     - strip
     - 165.8
     - 41.9
     - 16
     - none
   * - 23
     - strip
     - 191.2
     - 41.8
     - 16
     - none
   * - 24
     - channel 0
     - 26.4
     - 64.4
     - 16
     - none
   * - 25
     - channel 0
     - 26.3
     - 92.8
     - 16
     - none
   * - 26
     - channel 0
     - 26.4
     - 121.1
     - 16
     - none
   * - 27
     - channel 1
     - 76.9
     - 64.3
     - 16
     - none
   * - 28
     - channel 1
     - 76.9
     - 92.9
     - 16
     - none
   * - 29
     - channel 1
     - 76.9
     - 121.1
     - 16
     - none
   * - 30
     - channel 2
     - 127.6
     - 64.2
     - 16
     - none
   * - 31
     - channel 2
     - 127.6
     - 92.8
     - 16
     - none
   * - 32
     - channel 2
     - 127.5
     - 121.1
     - 16
     - none
   * - 33
     - channel 3
     - 178.2
     - 64.3
     - 16
     - none
   * - 34
     - channel 3
     - 178.0
     - 92.8
     - 16
     - none
   * - 35
     - channel 3
     - 178.2
     - 121.3
     - 16
     - none
