# rst_n asserted asynchronously again, so the core enters reset at the fall itself
s/^  if (ASYNC_ASSERT) begin : g_async$/  if (1'b1) begin : g_async/
