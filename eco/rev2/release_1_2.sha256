6392dbe693c0bee259b9f9e462b22b4490a2279624f2d5818c409ff60d628f91  build/tracking_engine/finish/tracking_engine.def
