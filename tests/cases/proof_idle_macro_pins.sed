s/\.A_ADDR      (address),/.A_ADDR      (enable ? address : '0),/
s/\.A_DIN       (write_data),/.A_DIN       (enable ? write_data : '0),/
s/\.A_BM        (write_mask),/.A_BM        (enable ? write_mask : '0),/
