=========================
Receive image interfaces
=========================

Registers
=========

Registers are 32 bits wide at 32-bit word addresses. They are reached through register write and read entries of control datagrams (see the specification, control datagrams). Reserved bits read as zero and ignore writes. A read of an unmapped address returns 0xDEADBEEF and sets status 2 for that entry. A write to a read-only or unmapped address is ignored and sets status 2.

Settings marked *committed* are written into the spare set and take effect at the sync of the ping named by the commit register. Reading them returns the spare value. Other settings take effect at the write's execute edge, with three exceptions: ``LINK_DELAY[k]`` at the next restart of board k, the beam destination at the start of the next beam record, and the device addresses a few clocks later in the Ethernet clocks. The side effects of writes are in the host part (Side effects).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D424553
     - identification
   * - 0x0001
     - ``VERSION``
     - RO
     - 0x00010000
     - image version
   * - 0x0002
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ping enable. Bits 7:4 link restart for boards A to D, self-clearing
   * - 0x0003
     - ``STATUS``
     - RO
     - 0x600
     - bits 3:0 link locked, bits 7:4 link in use, bit 8 ping running, bit 9 PLL A locked, bit 10 PLL B locked, each as it stands (0x200 after a reset while PLL B is unlocked)
   * - 0x0004
     - ``PING_NUMBER``
     - RO
     - 0
     - number of the current ping
   * - 0x0005
     - ``COMMIT``
     - RW
     - 0
     - write: number of the ping that the spare set is for. Read: bit 31 committed and not yet taken, bit 30 spare written since the last swap, bits 29:0 the ping number written
   * - 0x0006
     - ``ALIGN_LATENCY``
     - RW
     - 8
     - alignment latency ``L`` in samples, 4 to 24. A write restarts every link
   * - 0x0008 + k
     - ``LINK_DELAY[k]``
     - RW
     - 0x1A1A
     - board k input delay taps: bits 6:0 lane 0, bits 14:8 lane 1. Loaded into DELAYF when the link restarts
   * - 0x0010
     - ``PING_PERIOD``
     - RW, committed
     - 14,400
     - ping period in output periods, a multiple of 4
   * - 0x0011
     - ``WINDOW``
     - RW, committed
     - 14,000
     - range samples per ping, 1 to 16,384
   * - 0x0012
     - ``TX_LEAD``
     - RW, committed
     - 24
     - transmit lead ``T_lead`` in output periods, 24 to 255
   * - 0x0013
     - ``BASE_LAG``
     - RW, committed
     - 52
     - base lag ``M``, 0 to 62
   * - 0x0014 + s
     - ``TX_OFFSET[s]``
     - RW, committed
     - 0
     - transmit offset of sector s in ``clk_dsp`` ticks, 0 to 144,000
   * - 0x0018 + s
     - ``SHIFT[s]``
     - RW, committed
     - 20
     - requantizer shift of sector s, 0 to 31
   * - 0x0030 + 8k
     - ``LINK_CRC_ERRORS[k]``
     - RO
     - 0
     - frames of board k that failed the CRC
   * - 0x0031 + 8k
     - ``LINK_CODE_ERRORS[k]``
     - RO
     - 0
     - 8b/10b code and disparity errors
   * - 0x0032 + 8k
     - ``LINK_INDEX_ERRORS[k]``
     - RO
     - 0
     - frames whose index broke the sequence
   * - 0x0033 + 8k
     - ``LINK_MISSING[k]``
     - RO
     - 0
     - samples read as missing while the link was in use
   * - 0x0034 + 8k
     - ``LINK_RESTARTS[k]``
     - RO
     - 0
     - times the link was taken out of use
   * - 0x0035 + 8k
     - ``LINK_FE_STATUS[k]``
     - RO
     - 0
     - last flags character of each lane: bits 7:0 lane 0, bits 15:8 lane 1
   * - 0x0050 + s
     - ``DDC_SATURATIONS[s]``
     - RO
     - 0
     - DDC output saturations of sector s
   * - 0x0054 + s
     - ``LAG_CLAMPS[s]``
     - RO
     - 0
     - ring lags clamped in sector s
   * - 0x0058 + s
     - ``REQUANT_SATURATIONS[s]``
     - RO
     - 0
     - requantizer saturations of sector s
   * - 0x0060
     - ``DEST_MAC_HIGH``
     - RW
     - 0xFFFF
     - beam destination MAC bits 47:32
   * - 0x0061
     - ``DEST_MAC_LOW``
     - RW
     - 0xFFFFFFFF
     - beam destination MAC bits 31:0
   * - 0x0062
     - ``DEST_IP``
     - RW
     - 0xC0A80164
     - beam destination IPv4 address
   * - 0x0063
     - ``DEST_PORT``
     - RW
     - 0x4D42
     - beam destination UDP port
   * - 0x0064
     - ``DEVICE_MAC_HIGH``
     - RW
     - 0x0250
     - device MAC bits 47:32
   * - 0x0065
     - ``DEVICE_MAC_LOW``
     - RW
     - 0xC2000001
     - device MAC bits 31:0
   * - 0x0066
     - ``DEVICE_IP``
     - RW
     - 0xC0A80110
     - device IPv4 address
   * - 0x0070
     - ``TX_PACKETS``
     - RO
     - 0
     - beam packets handed to the MAC
   * - 0x0071
     - ``TX_DROPPED``
     - RO
     - 0
     - beam packets dropped whole, because the transmit FIFO had no room for them or the packet buffer was overtaken before they could be sent. Each still uses a sequence number
   * - 0x0072
     - ``RX_DATAGRAMS``
     - RO
     - 0
     - control datagrams accepted
   * - 0x0073
     - ``RX_FCS_ERRORS``
     - RO
     - 0
     - received frames with a bad FCS
   * - 0x0074
     - ``RX_DROPPED``
     - RO
     - 0
     - received frames dropped because the receive FIFO was full
   * - 0x0075
     - ``TX_LOST``
     - RO
     - 0
     - beam packets handed to the MAC but lost to an ``eth_tx_clk`` reset (PLL B unlocked), cleared from the transmit FIFO or cut short on the line. A live packet's sequence number is missing at the host exactly when it was dropped or lost. A ``clk_dsp`` reset clears this counter with the others and restarts the sequence numbers
   * - 0x0078
     - ``PPS_SECONDS``
     - RW
     - 0
     - seconds count, incremented at every PPS edge
   * - 0x0080
     - ``TEMPERATURE``
     - RO
     - 0
     - bit 31 valid, bit 30 conversion timed out, bits 23:16 readings modulo 256, bits 5:0 DTR code
   * - 0x0081
     - ``TEMPERATURE_MAX``
     - RO
     - 0
     - bit 31 valid, bits 5:0 highest DTR code since reset
   * - 0x0082
     - ``PLL_B_LOSSES``
     - RO
     - 0
     - PLL B lock losses seen from ``clk_dsp``
   * - 0x0090
     - ``RESENT_PACKETS``
     - RO
     - 0
     - resent packets started by the ping store
   * - 0x0091
     - ``RESENDS_DONE``
     - RO
     - 0
     - end answers sent with outcome done
   * - 0x0092
     - ``RESENDS_STOPPED``
     - RO
     - 0
     - end answers sent with outcome stopped
   * - 0x0093
     - ``RESEND_MALFORMED``
     - RO
     - 0
     - resend entries refused with status 4 or 8
   * - 0x0094
     - ``RESEND_NOT_HELD``
     - RO
     - 0
     - resend entries refused with status 5
   * - 0x0095
     - ``RESEND_NOT_WRITTEN``
     - RO
     - 0
     - resend entries refused with status 6
   * - 0x0096
     - ``RESEND_QUEUE_FULL``
     - RO
     - 0
     - resend entries refused with status 7
   * - 0x0097
     - ``STORE_ROWS_WRITTEN``
     - RO
     - 0
     - SDRAM row writes completed
   * - 0x0098
     - ``STORE_ROWS_BEYOND``
     - RO
     - 0
     - range samples not stored because they lie at 16,384 or beyond
   * - 0x0099
     - ``SDRAM_REFRESHES``
     - RO
     - 0
     - AUTO REFRESH commands issued
   * - 0x009A
     - ``SDRAM_TIMING``
     - RO
     - 0
     - bits 31:16 the longest gap between two AUTO REFRESH commands since reset, in clocks. Bits 15:0 the longest wait of a row write for the controller, in clocks
   * - 0x009B
     - ``STORE_STATUS``
     - RO
     - 0
     - bit 31 SDRAM power-up sequence done, bit 16 a write word was asked for before it was fetched (sticky), bits 15:0 rows lost because the row queue was full
   * - 0x009C
     - ``SLOT0``
     - RO
     - 0
     - slot 0: bits 31:30 state (0 empty, 1 being written, 2 complete), bits 14:0 written-row mark, 0 while the slot is empty
   * - 0x009D
     - ``SLOT0_PING``
     - RO
     - 0
     - slot 0: ping number
   * - 0x009E
     - ``SLOT1``
     - RO
     - 0
     - slot 1, as ``SLOT0``
   * - 0x009F
     - ``SLOT1_PING``
     - RO
     - 0
     - slot 1: ping number
   * - 0x00A0
     - ``FLASH_COMMAND``
     - RW
     - 0
     - bits 31:24 command code, bits 23:0 flash address. A write starts a flash command
   * - 0x00A1
     - ``FLASH_STATUS``
     - RO
     - 0
     - bit 31 busy, bits 26:24 result, bits 7:0 flash status register
   * - 0x00A2
     - ``FLASH_ID``
     - RO
     - 0
     - JEDEC identification of the flash, bits 23:0
   * - 0x00A3
     - ``FLASH_PROTECT_REFUSALS``
     - RO
     - 0
     - program and erase commands refused for the golden image region
   * - 0x00A8
     - ``REBOOT``
     - RW
     - 0
     - key 0x424F4F54 then its complement drives PROGRAMN. Read: bit 0 armed, bit 1 pending
   * - 0x0200 + w
     - ``FLASH_PAGE[w]``
     - RW
     - kept
     - flash page buffer word w, 0 to 63, page byte 4w in bits 31:24
   * - 0x1000 + 128s + 2b
     - ``SLOPE[s][b]``
     - RW, committed
     - 0
     - steering slope of sector s, beam b, signed, in 2^-28 output samples per element
   * - 0x1001 + 128s + 2b
     - ``RATE[s][b]``
     - RW, committed
     - 0
     - steering rate of sector s, beam b, signed, in 2^-40 output samples per element per output period

.. include:: parts/interface_pins.rst

.. include:: parts/interface_link.rst

.. include:: parts/interface_ddc.rst

.. include:: parts/interface_beam.rst

.. include:: parts/interface_host.rst

.. include:: parts/interface_health_flash.rst

.. include:: parts/interface_eth.rst

.. include:: parts/interface_pingstore.rst

.. include:: parts/interface_collisions.rst
