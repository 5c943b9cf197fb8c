# The MBIST controller's clock gate left open outside a run, which moves the two-port March's idle
# address pins after the run
s/^    \.enable   (start | busy),$/    .enable   (1'b1),/
