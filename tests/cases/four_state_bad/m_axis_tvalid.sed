# Cut the cell that drives m_axis_tvalid from the port, which then floats
s/\.Y(m_axis_tvalid)/.Y(m_axis_tvalid_cut)/
