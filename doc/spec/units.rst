.. include:: match_in.rst
.. include:: match_store.rst
.. include:: stream.rst
.. include:: sampler.rst
.. include:: edge_check.rst
.. include:: solver.rst
.. include:: hyp_queue.rst
.. include:: sprt_ctrl.rst
.. include:: pose_out.rst
.. include:: regs.rst
.. include:: lane.rst
