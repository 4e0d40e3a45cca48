# Buffers, inverters and delay cells, by master name
set ::buffer_pattern {^(BUF|INV|HB|CKINV)}
