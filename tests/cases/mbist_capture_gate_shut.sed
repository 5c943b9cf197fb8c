# The A table word's gate left shut through an MBIST run
s/^    \.enable   (a_read_sampled | south_busy | test_mode),$/    .enable   (a_read_sampled | test_mode),/
