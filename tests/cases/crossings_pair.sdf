(DELAYFILE
  (SDFVERSION "3.0")
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_dma\.frame_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (400:400:400))
      )
    )
  )
  (CELL
    (CELLTYPE "swb_top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT u_dma\.frame_TRELLIS_FF_Q/Q g_slot\[6\]\.g_downlink\.u_dl\.u_fifo\.wr_gray_meta_TRELLIS_FF_Q/DI (1000:1100:1200))
      )
    )
  )
)
