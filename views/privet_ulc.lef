# Written by make views (scripts/views.mk) from layout R50
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO privet_ulc
  FOREIGN privet_ulc 0 0 ;
  CLASS BLOCK ;
  SIZE 246.672 BY 368.82 ;
  PIN cfg_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 198.816 246.672 198.84 ;
    END
  END cfg_tdata[0]
  PIN cfg_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 198.24 246.672 198.264 ;
    END
  END cfg_tdata[10]
  PIN cfg_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 198.528 246.672 198.552 ;
    END
  END cfg_tdata[11]
  PIN cfg_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 197.952 246.672 197.976 ;
    END
  END cfg_tdata[12]
  PIN cfg_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 199.584 246.672 199.608 ;
    END
  END cfg_tdata[13]
  PIN cfg_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 198.048 246.672 198.072 ;
    END
  END cfg_tdata[14]
  PIN cfg_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 199.776 246.672 199.8 ;
    END
  END cfg_tdata[15]
  PIN cfg_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 201.12 246.672 201.144 ;
    END
  END cfg_tdata[16]
  PIN cfg_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 201.024 246.672 201.048 ;
    END
  END cfg_tdata[17]
  PIN cfg_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 200.928 246.672 200.952 ;
    END
  END cfg_tdata[18]
  PIN cfg_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 200.832 246.672 200.856 ;
    END
  END cfg_tdata[19]
  PIN cfg_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 199.2 246.672 199.224 ;
    END
  END cfg_tdata[1]
  PIN cfg_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 200.064 246.672 200.088 ;
    END
  END cfg_tdata[20]
  PIN cfg_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 200.736 246.672 200.76 ;
    END
  END cfg_tdata[21]
  PIN cfg_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 199.968 246.672 199.992 ;
    END
  END cfg_tdata[22]
  PIN cfg_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 200.544 246.672 200.568 ;
    END
  END cfg_tdata[23]
  PIN cfg_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 200.64 246.672 200.664 ;
    END
  END cfg_tdata[24]
  PIN cfg_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 200.448 246.672 200.472 ;
    END
  END cfg_tdata[25]
  PIN cfg_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 200.352 246.672 200.376 ;
    END
  END cfg_tdata[26]
  PIN cfg_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 200.256 246.672 200.28 ;
    END
  END cfg_tdata[27]
  PIN cfg_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 200.16 246.672 200.184 ;
    END
  END cfg_tdata[28]
  PIN cfg_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 199.68 246.672 199.704 ;
    END
  END cfg_tdata[29]
  PIN cfg_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 199.296 246.672 199.32 ;
    END
  END cfg_tdata[2]
  PIN cfg_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 199.872 246.672 199.896 ;
    END
  END cfg_tdata[30]
  PIN cfg_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 199.488 246.672 199.512 ;
    END
  END cfg_tdata[31]
  PIN cfg_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 197.856 246.672 197.88 ;
    END
  END cfg_tdata[3]
  PIN cfg_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 197.76 246.672 197.784 ;
    END
  END cfg_tdata[4]
  PIN cfg_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 198.72 246.672 198.744 ;
    END
  END cfg_tdata[5]
  PIN cfg_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 199.392 246.672 199.416 ;
    END
  END cfg_tdata[6]
  PIN cfg_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 199.104 246.672 199.128 ;
    END
  END cfg_tdata[7]
  PIN cfg_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 198.144 246.672 198.168 ;
    END
  END cfg_tdata[8]
  PIN cfg_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 197.664 246.672 197.688 ;
    END
  END cfg_tdata[9]
  PIN cfg_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 192.48 246.672 192.504 ;
    END
  END cfg_tready
  PIN cfg_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 196.032 246.672 196.056 ;
    END
  END cfg_tvalid
  PIN cpri_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 177.216 0.084 177.24 ;
    END
  END cpri_clk
  PIN cpri_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.304 0.084 170.328 ;
    END
  END cpri_rst_n
  PIN cpri_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 167.712 0.084 167.736 ;
    END
  END cpri_rx_data[0]
  PIN cpri_rx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 167.808 0.084 167.832 ;
    END
  END cpri_rx_data[10]
  PIN cpri_rx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 167.904 0.084 167.928 ;
    END
  END cpri_rx_data[11]
  PIN cpri_rx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168 0.084 168.024 ;
    END
  END cpri_rx_data[12]
  PIN cpri_rx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.096 0.084 168.12 ;
    END
  END cpri_rx_data[13]
  PIN cpri_rx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.192 0.084 168.216 ;
    END
  END cpri_rx_data[14]
  PIN cpri_rx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.288 0.084 168.312 ;
    END
  END cpri_rx_data[15]
  PIN cpri_rx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.384 0.084 168.408 ;
    END
  END cpri_rx_data[16]
  PIN cpri_rx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.48 0.084 168.504 ;
    END
  END cpri_rx_data[17]
  PIN cpri_rx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.576 0.084 168.6 ;
    END
  END cpri_rx_data[18]
  PIN cpri_rx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.672 0.084 168.696 ;
    END
  END cpri_rx_data[19]
  PIN cpri_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.768 0.084 168.792 ;
    END
  END cpri_rx_data[1]
  PIN cpri_rx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.864 0.084 168.888 ;
    END
  END cpri_rx_data[20]
  PIN cpri_rx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 168.96 0.084 168.984 ;
    END
  END cpri_rx_data[21]
  PIN cpri_rx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.056 0.084 169.08 ;
    END
  END cpri_rx_data[22]
  PIN cpri_rx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.152 0.084 169.176 ;
    END
  END cpri_rx_data[23]
  PIN cpri_rx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.248 0.084 169.272 ;
    END
  END cpri_rx_data[24]
  PIN cpri_rx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.344 0.084 169.368 ;
    END
  END cpri_rx_data[25]
  PIN cpri_rx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.44 0.084 169.464 ;
    END
  END cpri_rx_data[26]
  PIN cpri_rx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.536 0.084 169.56 ;
    END
  END cpri_rx_data[27]
  PIN cpri_rx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.632 0.084 169.656 ;
    END
  END cpri_rx_data[28]
  PIN cpri_rx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.728 0.084 169.752 ;
    END
  END cpri_rx_data[29]
  PIN cpri_rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.824 0.084 169.848 ;
    END
  END cpri_rx_data[2]
  PIN cpri_rx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.92 0.084 169.944 ;
    END
  END cpri_rx_data[30]
  PIN cpri_rx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.016 0.084 170.04 ;
    END
  END cpri_rx_data[31]
  PIN cpri_rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.112 0.084 170.136 ;
    END
  END cpri_rx_data[3]
  PIN cpri_rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.208 0.084 170.232 ;
    END
  END cpri_rx_data[4]
  PIN cpri_rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.4 0.084 170.424 ;
    END
  END cpri_rx_data[5]
  PIN cpri_rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.496 0.084 170.52 ;
    END
  END cpri_rx_data[6]
  PIN cpri_rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.592 0.084 170.616 ;
    END
  END cpri_rx_data[7]
  PIN cpri_rx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.688 0.084 170.712 ;
    END
  END cpri_rx_data[8]
  PIN cpri_rx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.784 0.084 170.808 ;
    END
  END cpri_rx_data[9]
  PIN cpri_rx_k[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.88 0.084 170.904 ;
    END
  END cpri_rx_k[0]
  PIN cpri_rx_k[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.976 0.084 171 ;
    END
  END cpri_rx_k[1]
  PIN cpri_rx_k[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 171.072 0.084 171.096 ;
    END
  END cpri_rx_k[2]
  PIN cpri_rx_k[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 171.168 0.084 171.192 ;
    END
  END cpri_rx_k[3]
  PIN cpri_rx_lock
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 171.264 0.084 171.288 ;
    END
  END cpri_rx_lock
  PIN pll_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 178.848 246.672 178.872 ;
    END
  END pll_clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 182.112 246.672 182.136 ;
    END
  END rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 178.944 246.672 178.968 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 178.752 246.672 178.776 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 167.712 246.672 167.736 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 167.808 246.672 167.832 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 167.904 246.672 167.928 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 168 246.672 168.024 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 168.096 246.672 168.12 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 168.192 246.672 168.216 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 168.384 246.672 168.408 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 168.576 246.672 168.6 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 168.288 246.672 168.312 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 168.48 246.672 168.504 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 168.672 246.672 168.696 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 168.864 246.672 168.888 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 169.056 246.672 169.08 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 169.248 246.672 169.272 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 169.344 246.672 169.368 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 169.44 246.672 169.464 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 176.832 246.672 176.856 ;
    END
  END test_mode
  PIN up_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 179.04 246.672 179.064 ;
    END
  END up_tdata[0]
  PIN up_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 179.136 246.672 179.16 ;
    END
  END up_tdata[10]
  PIN up_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 179.232 246.672 179.256 ;
    END
  END up_tdata[11]
  PIN up_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 179.328 246.672 179.352 ;
    END
  END up_tdata[12]
  PIN up_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 179.424 246.672 179.448 ;
    END
  END up_tdata[13]
  PIN up_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 179.52 246.672 179.544 ;
    END
  END up_tdata[14]
  PIN up_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 179.616 246.672 179.64 ;
    END
  END up_tdata[15]
  PIN up_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 182.4 246.672 182.424 ;
    END
  END up_tdata[16]
  PIN up_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 182.496 246.672 182.52 ;
    END
  END up_tdata[17]
  PIN up_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 179.712 246.672 179.736 ;
    END
  END up_tdata[18]
  PIN up_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 180.48 246.672 180.504 ;
    END
  END up_tdata[19]
  PIN up_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 179.808 246.672 179.832 ;
    END
  END up_tdata[1]
  PIN up_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 182.592 246.672 182.616 ;
    END
  END up_tdata[20]
  PIN up_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 179.904 246.672 179.928 ;
    END
  END up_tdata[21]
  PIN up_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 180.576 246.672 180.6 ;
    END
  END up_tdata[22]
  PIN up_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 180 246.672 180.024 ;
    END
  END up_tdata[23]
  PIN up_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 180.288 246.672 180.312 ;
    END
  END up_tdata[24]
  PIN up_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 180.096 246.672 180.12 ;
    END
  END up_tdata[25]
  PIN up_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 180.192 246.672 180.216 ;
    END
  END up_tdata[26]
  PIN up_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 181.44 246.672 181.464 ;
    END
  END up_tdata[27]
  PIN up_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 180.384 246.672 180.408 ;
    END
  END up_tdata[28]
  PIN up_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 180.672 246.672 180.696 ;
    END
  END up_tdata[29]
  PIN up_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 180.768 246.672 180.792 ;
    END
  END up_tdata[2]
  PIN up_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 180.864 246.672 180.888 ;
    END
  END up_tdata[30]
  PIN up_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 182.688 246.672 182.712 ;
    END
  END up_tdata[31]
  PIN up_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 180.96 246.672 180.984 ;
    END
  END up_tdata[32]
  PIN up_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 181.056 246.672 181.08 ;
    END
  END up_tdata[33]
  PIN up_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 181.152 246.672 181.176 ;
    END
  END up_tdata[34]
  PIN up_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 181.248 246.672 181.272 ;
    END
  END up_tdata[35]
  PIN up_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 181.344 246.672 181.368 ;
    END
  END up_tdata[36]
  PIN up_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 181.536 246.672 181.56 ;
    END
  END up_tdata[37]
  PIN up_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 181.632 246.672 181.656 ;
    END
  END up_tdata[38]
  PIN up_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 181.728 246.672 181.752 ;
    END
  END up_tdata[39]
  PIN up_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 181.824 246.672 181.848 ;
    END
  END up_tdata[3]
  PIN up_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 181.92 246.672 181.944 ;
    END
  END up_tdata[40]
  PIN up_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 182.016 246.672 182.04 ;
    END
  END up_tdata[41]
  PIN up_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 182.208 246.672 182.232 ;
    END
  END up_tdata[42]
  PIN up_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 182.304 246.672 182.328 ;
    END
  END up_tdata[43]
  PIN up_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 182.784 246.672 182.808 ;
    END
  END up_tdata[44]
  PIN up_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 182.88 246.672 182.904 ;
    END
  END up_tdata[45]
  PIN up_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 182.976 246.672 183 ;
    END
  END up_tdata[46]
  PIN up_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 183.072 246.672 183.096 ;
    END
  END up_tdata[47]
  PIN up_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 183.168 246.672 183.192 ;
    END
  END up_tdata[48]
  PIN up_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 183.264 246.672 183.288 ;
    END
  END up_tdata[49]
  PIN up_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 183.36 246.672 183.384 ;
    END
  END up_tdata[4]
  PIN up_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 183.456 246.672 183.48 ;
    END
  END up_tdata[50]
  PIN up_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 183.552 246.672 183.576 ;
    END
  END up_tdata[51]
  PIN up_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 183.648 246.672 183.672 ;
    END
  END up_tdata[52]
  PIN up_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 183.744 246.672 183.768 ;
    END
  END up_tdata[53]
  PIN up_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 183.84 246.672 183.864 ;
    END
  END up_tdata[54]
  PIN up_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 183.936 246.672 183.96 ;
    END
  END up_tdata[55]
  PIN up_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 184.032 246.672 184.056 ;
    END
  END up_tdata[56]
  PIN up_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 184.128 246.672 184.152 ;
    END
  END up_tdata[57]
  PIN up_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 184.224 246.672 184.248 ;
    END
  END up_tdata[58]
  PIN up_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 184.32 246.672 184.344 ;
    END
  END up_tdata[59]
  PIN up_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 184.416 246.672 184.44 ;
    END
  END up_tdata[5]
  PIN up_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 184.512 246.672 184.536 ;
    END
  END up_tdata[60]
  PIN up_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 184.608 246.672 184.632 ;
    END
  END up_tdata[61]
  PIN up_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 184.704 246.672 184.728 ;
    END
  END up_tdata[62]
  PIN up_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 184.8 246.672 184.824 ;
    END
  END up_tdata[63]
  PIN up_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 184.896 246.672 184.92 ;
    END
  END up_tdata[6]
  PIN up_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 184.992 246.672 185.016 ;
    END
  END up_tdata[7]
  PIN up_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 185.088 246.672 185.112 ;
    END
  END up_tdata[8]
  PIN up_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 185.184 246.672 185.208 ;
    END
  END up_tdata[9]
  PIN up_tkeep[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 185.28 246.672 185.304 ;
    END
  END up_tkeep[0]
  PIN up_tkeep[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 185.376 246.672 185.4 ;
    END
  END up_tkeep[1]
  PIN up_tkeep[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 185.472 246.672 185.496 ;
    END
  END up_tkeep[2]
  PIN up_tkeep[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 185.568 246.672 185.592 ;
    END
  END up_tkeep[3]
  PIN up_tkeep[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 185.664 246.672 185.688 ;
    END
  END up_tkeep[4]
  PIN up_tkeep[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 185.76 246.672 185.784 ;
    END
  END up_tkeep[5]
  PIN up_tkeep[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 185.856 246.672 185.88 ;
    END
  END up_tkeep[6]
  PIN up_tkeep[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 185.952 246.672 185.976 ;
    END
  END up_tkeep[7]
  PIN up_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 186.048 246.672 186.072 ;
    END
  END up_tlast
  PIN up_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 186.144 246.672 186.168 ;
    END
  END up_tready
  PIN up_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  246.588 186.24 246.672 186.264 ;
    END
  END up_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  238.88 1.071 240.48 368.48 ;
        RECT  232.48 1.071 234.08 368.48 ;
        RECT  226.08 1.071 227.68 368.48 ;
        RECT  219.68 1.071 221.28 368.48 ;
        RECT  213.28 1.071 214.88 368.48 ;
        RECT  206.88 1.071 208.48 368.48 ;
        RECT  200.48 1.071 202.08 368.48 ;
        RECT  194.08 1.071 195.68 368.48 ;
        RECT  187.68 1.071 189.28 368.48 ;
        RECT  181.28 1.071 182.88 368.48 ;
        RECT  174.88 1.071 176.48 368.48 ;
        RECT  168.48 1.071 170.08 368.48 ;
        RECT  162.08 1.071 163.68 368.48 ;
        RECT  155.68 1.071 157.28 368.48 ;
        RECT  149.28 1.071 150.88 368.48 ;
        RECT  142.88 1.071 144.48 368.48 ;
        RECT  136.48 1.071 138.08 368.48 ;
        RECT  130.08 1.071 131.68 368.48 ;
        RECT  123.68 1.071 125.28 368.48 ;
        RECT  117.28 1.071 118.88 368.48 ;
        RECT  110.88 1.071 112.48 368.48 ;
        RECT  104.48 1.071 106.08 368.48 ;
        RECT  98.08 1.071 99.68 368.48 ;
        RECT  91.68 1.071 93.28 368.48 ;
        RECT  85.28 1.071 86.88 368.48 ;
        RECT  78.88 1.071 80.48 368.48 ;
        RECT  72.48 1.071 74.08 368.48 ;
        RECT  66.08 1.071 67.68 368.48 ;
        RECT  59.68 1.071 61.28 368.48 ;
        RECT  53.28 1.071 54.88 368.48 ;
        RECT  46.88 1.071 48.48 368.48 ;
        RECT  40.48 1.071 42.08 368.48 ;
        RECT  34.08 1.071 35.68 368.48 ;
        RECT  27.68 1.071 29.28 368.48 ;
        RECT  21.28 1.071 22.88 368.48 ;
        RECT  14.88 1.071 16.48 368.48 ;
        RECT  8.48 1.071 10.08 368.48 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  242.08 1.071 243.68 367.749 ;
        RECT  235.68 1.071 237.28 367.749 ;
        RECT  229.28 1.071 230.88 367.749 ;
        RECT  222.88 1.071 224.48 367.749 ;
        RECT  216.48 1.071 218.08 367.749 ;
        RECT  210.08 1.071 211.68 367.749 ;
        RECT  203.68 1.071 205.28 367.749 ;
        RECT  197.28 1.071 198.88 367.749 ;
        RECT  190.88 1.071 192.48 367.749 ;
        RECT  184.48 1.071 186.08 367.749 ;
        RECT  178.08 1.071 179.68 367.749 ;
        RECT  171.68 1.071 173.28 367.749 ;
        RECT  165.28 1.071 166.88 367.749 ;
        RECT  158.88 1.071 160.48 367.749 ;
        RECT  152.48 1.071 154.08 367.749 ;
        RECT  146.08 1.071 147.68 367.749 ;
        RECT  139.68 1.071 141.28 367.749 ;
        RECT  133.28 1.071 134.88 367.749 ;
        RECT  126.88 1.071 128.48 367.749 ;
        RECT  120.48 1.071 122.08 367.749 ;
        RECT  114.08 1.071 115.68 367.749 ;
        RECT  107.68 1.071 109.28 367.749 ;
        RECT  101.28 1.071 102.88 367.749 ;
        RECT  94.88 1.071 96.48 367.749 ;
        RECT  88.48 1.071 90.08 367.749 ;
        RECT  82.08 1.071 83.68 367.749 ;
        RECT  75.68 1.071 77.28 367.749 ;
        RECT  69.28 1.071 70.88 367.749 ;
        RECT  62.88 1.071 64.48 367.749 ;
        RECT  56.48 1.071 58.08 367.749 ;
        RECT  50.08 1.071 51.68 367.749 ;
        RECT  43.68 1.071 45.28 367.749 ;
        RECT  37.28 1.071 38.88 367.749 ;
        RECT  30.88 1.071 32.48 367.749 ;
        RECT  24.48 1.071 26.08 367.749 ;
        RECT  18.08 1.071 19.68 367.749 ;
        RECT  11.68 1.071 13.28 367.749 ;
        RECT  5.28 1.071 6.88 367.749 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 246.672 368.82 ;
    LAYER LVTP ;
     RECT  0 0 246.672 368.82 ;
    LAYER RVTN ;
     RECT  0 0 246.672 368.82 ;
    LAYER RVTP ;
     RECT  0 0 246.672 368.82 ;
    LAYER SLVTN ;
     RECT  0 0 246.672 368.82 ;
    LAYER SLVTP ;
     RECT  0 0 246.672 368.82 ;
    LAYER M1 ;
     RECT  0 0 246.672 368.82 ;
    LAYER M2 ;
     RECT  0 0 246.672 368.82 ;
    LAYER M3 ;
     RECT  0 0 246.672 368.82 ;
    LAYER M4 ;
     RECT  0 0 246.672 368.82 ;
    LAYER M5 ;
     RECT  0 0 246.672 368.82 ;
    LAYER M6 ;
     RECT  0 0 246.672 368.82 ;
    LAYER M7 ;
     RECT  0 0 246.672 368.82 ;
    LAYER M8 ;
     RECT  0 0 246.672 368.82 ;
    LAYER M9 ;
     RECT  0 0 246.672 368.82 ;
  END
END privet_ulc
END LIBRARY
